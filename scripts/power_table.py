#!/usr/bin/env python3
"""Power at the workload by unit and by class, from sign-off's power report of a layout.

usage: power_table.py POWER_TSV NETLIST.v --label LABEL --out TABLE.rst

POWER_TSV is the per-instance table of sign-off's power check (power/instances.tsv), NETLIST.v the
layout's netlist that it was computed on (layout/final.v in the same folder). Each flop's clock pin is
traced back through the tree's buffers, the clock gates and the clock muxes (their functional input,
A0) to the pad that brings its clock in.
"""

import argparse
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from unit_share import TOP, UNITS, unit_of  # noqa: E402

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FLOP = re.compile(r"sg13g2_(s?dfrbp|sdfbbp|dfrbpq)_\d+$")
LATCH = re.compile(r"sg13g2_(dllrq|dlhq|dllr|dlhr)\w*$")
GATE = re.compile(r"sg13g2_(slgcp|lgcp)_\d+$")
TREE_CELL = re.compile(r"sg13g2_(buf|inv|dlygate\w*)_\d+$")
MUX = re.compile(r"sg13g2_mux2_\d+$")
PAD = re.compile(r"sg13g2_(IOPad\w+|Corner|Filler\w*)$|^bondpad_")
SRAM = re.compile(r"^RM_IHPSG13_")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
PHYSICAL = re.compile(r"^sg13g2_(decap|fill|antennanp)\w*$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c"}
SRAM_CLOCK_PINS = {"A_CLK"}

# Clock pads of the functional mode, by the port they bring in
DOMAIN_PORTS = ("core_clk", "rmii_ref_clk", "jtag_tck")


def fail(message):
    sys.exit(f"power_table: {message}")


def read_power(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path}: header is not {' '.join(HEADER)}")
    power = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: {len(fields)} fields, expected 6")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: a power figure is not a number")
        if abs(values[0] + values[1] + values[2] - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
            fail(f"{path}:{number}: internal, switching and leakage do not add to the total")
        power[fields[0]] = (fields[1], values)
    if not power:
        fail(f"{path}: no instances")
    return power


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    modules = re.findall(r"^module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        fail(f"{path}: expected one flat module, found {len(modules)}")
    body = text.split(";", 1)[1]
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule" or statement.startswith(("input", "output", "inout", "wire", "assign")):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"{path}: unparsed statement: {statement[:80]}")
        master, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections):
            pins[pin] = net.strip()
        if connections.count(".") and not pins:
            fail(f"{path}: pins of {name} unparsed")
        cells[name.lstrip("\\")] = (master, pins)
    if not cells:
        fail(f"{path}: no instances")
    ports = {}
    for direction, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        for port in names.split(","):
            ports[port.strip()] = direction
    return cells, ports


def trace_clocks(cells):
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                driver[net] = (name, pin)
    pad_of_net = {}
    for name, (master, pins) in cells.items():
        if master.startswith("sg13g2_IOPad") and "p2c" in pins and "pad" in pins:
            pad_of_net[pins["p2c"]] = pins["pad"].lstrip("\\").split("[")[0]

    level = {}
    memo = {}

    def source(net, depth=0):
        """Domain, gated, tree cells passed from the net up to the pad."""
        if net in memo:
            return memo[net]
        if depth > 200:
            fail(f"clock trace from {net} loops")
        if net in pad_of_net:
            result = (pad_of_net[net], False, [])
        elif net in DOMAIN_PORTS:
            result = (net, False, [])
        elif net not in driver:
            result = ("undriven or constant", False, [])
        else:
            name, pin = driver[net]
            master, pins = cells[name]
            if TREE_CELL.search(master):
                up = source(pins.get("A", ""), depth + 1)
                result = (up[0], up[1], up[2] + [name])
            elif GATE.search(master):
                up = source(pins.get("CLK", ""), depth + 1)
                result = (up[0], True, up[2] + [name])
            elif MUX.search(master):
                up = source(pins.get("A0", ""), depth + 1)
                result = (up[0], up[1], up[2] + [name])
            elif FLOP.search(master):
                result = ("divided from " + unit_of(name), False, [])
            elif TIE.search(master):
                result = ("tied", False, [])
            else:
                result = ("logic", False, [])
        memo[net] = result
        return result

    flops = {}
    tree = set()
    for name, (master, pins) in cells.items():
        clock_net = None
        if FLOP.search(master) or LATCH.search(master):
            clock_net = pins.get("CLK") or pins.get("GATE") or pins.get("GATE_N")
        elif GATE.search(master):
            clock_net = pins.get("CLK")
        elif SRAM.search(master):
            clock_net = pins.get("A_CLK")
        if clock_net is None:
            continue
        domain, gated, path = source(clock_net)
        if FLOP.search(master) or LATCH.search(master):
            flops[name] = (domain, gated)
        for depth, cell in enumerate(path, start=1):
            if TREE_CELL.search(cells[cell][0]) or MUX.search(cells[cell][0]):
                tree.add(cell)
                level[cell] = depth
    return flops, tree, level


def classify(name, master, flops, tree):
    if name in flops and flops[name][0] == "tied":
        return "logic"
    if PHYSICAL.search(master):
        return "decap and antenna cells"
    if name in flops:
        return "flops behind a clock gate" if flops[name][1] else "flops clocked every cycle"
    if GATE.search(master):
        return "clock gates"
    if name in tree:
        return "clock tree buffers"
    if SRAM.search(master):
        return "SRAMs"
    if PAD.search(master):
        return "pads"
    return "logic"


CLASSES = ["flops clocked every cycle", "flops behind a clock gate", "clock gates", "clock tree buffers",
           "pads", "SRAMs", "logic", "decap and antenna cells"]


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)))
    lines.append(rule)
    return lines


def mw(value):
    return f"{value * 1e3:.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("power")
    parser.add_argument("netlist")
    parser.add_argument("--label", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    power = read_power(args.power)
    cells, ports = read_netlist(args.netlist)
    missing = [name for name in cells if name not in power]
    extra = [name for name in power if name not in cells and not PHYSICAL.search(power[name][0])
             and not PAD.search(power[name][0])]
    if missing or extra:
        fail(f"{len(missing)} netlist instances have no power line and {len(extra)} power lines no instance "
             f"(first: {(missing + extra)[0]})")
    for name, (master, _pins) in cells.items():
        if power[name][0] != master:
            fail(f"{name} is {master} in the netlist and {power[name][0]} in the power report")
    if "core_clk" not in ports:
        fail("the netlist has no core_clk port")

    flops, tree, level = trace_clocks(cells)
    if not any(domain == "core_clk" for domain, _gated in flops.values()):
        fail("no flop traced to core_clk")

    by_class = defaultdict(lambda: [0, 0.0])
    by_unit = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
    by_level = defaultdict(lambda: [0, 0.0])
    domains = defaultdict(lambda: defaultdict(lambda: [0, 0]))
    leakage = 0.0
    total = 0.0
    for name, (master, (internal, switching, leak, whole)) in power.items():
        dynamic = internal + switching
        leakage += leak
        total += whole
        kind = classify(name, master, flops, tree)
        by_class[kind][0] += 1
        by_class[kind][1] += dynamic
        unit = "clock tree" if kind == "clock tree buffers" else unit_of(name)
        by_unit[unit][kind][0] += 1
        by_unit[unit][kind][1] += dynamic
        if kind == "clock tree buffers":
            by_level[level[name]][0] += 1
            by_level[level[name]][1] += dynamic
        if name in flops:
            domain, gated = flops[name]
            domains[unit_of(name)][domain][1 if gated else 0] += 1

    out = []
    out.append(f"Power at the workload, {args.label}")
    out.append("=" * len(out[-1]))
    out.append("")
    out.append(f"Generated by scripts/power_table.py (make power-table) from sign-off's power report of {args.label}.")
    out.append("Figures are dynamic power (internal and switching) per class, leakage in a row of its own,")
    out.append("at the typical corner in the workload run.")
    out.append("")
    out.append("By class")
    out.append("--------")
    out.append("")
    rows = [[kind, by_class[kind][0], mw(by_class[kind][1])] for kind in CLASSES]
    rows.append(["leakage (all cells)", len(power), mw(leakage)])
    rows.append(["total", len(power), mw(total)])
    out += table(["class", "cells", "mW"], rows)
    out.append("")
    out.append("By unit")
    out.append("-------")
    out.append("")
    out.append("Each column gives cells and dynamic mW.")
    out.append("")
    names = ["clock tree"] + [unit for _pattern, unit in UNITS] + [TOP]
    header = ["unit"] + [kind for kind in CLASSES if kind != "clock tree buffers"] + ["all"]
    rows = []
    for unit in names:
        if unit not in by_unit:
            continue
        row = [unit]
        whole = 0.0
        for kind in CLASSES:
            if kind == "clock tree buffers":
                continue
            count, value = by_unit[unit][kind]
            row.append(f"{count} / {mw(value)}" if count else "")
            whole += value
        if unit == "clock tree":
            count, value = by_unit[unit]["clock tree buffers"]
            row[-1] = f"{count} / {mw(value)}"
            whole = value
            row[1:-1] = [""] * (len(row) - 2)
        row.append(mw(whole))
        rows.append(row)
    out += table(header, rows)
    out.append("")
    out.append("The clock tree row holds the tree's buffers, inverters and clock muxes in its last class column.")
    out.append("Spare flops, whose clock pins are tied, count as logic.")
    out.append("")
    out.append("Clock tree by level")
    out.append("-------------------")
    out.append("")
    out.append("Level 1 is the first tree cell after the clock pad; a clock gate counts as a level.")
    out.append("")
    rows = [[depth, by_level[depth][0], mw(by_level[depth][1])] for depth in sorted(by_level)]
    out += table(["level", "cells", "mW"], rows)
    out.append("")
    out.append("Flops by unit and clock domain")
    out.append("------------------------------")
    out.append("")
    out.append("Each column gives flops clocked every cycle / flops behind a clock gate. The domain is the pad")
    out.append("that the functional clock path reaches (through clock muxes at their functional input); tied")
    out.append("clocks are the spare flops.")
    out.append("")
    all_domains = sorted({domain for unit in domains for domain in domains[unit]},
                         key=lambda d: (DOMAIN_PORTS.index(d) if d in DOMAIN_PORTS else 9, d))
    rows = []
    for unit in names:
        if unit not in domains:
            continue
        row = [unit]
        for domain in all_domains:
            counts = domains[unit].get(domain)
            row.append(f"{counts[0]} / {counts[1]}" if counts else "")
        rows.append(row)
    totals = ["all units"]
    for domain in all_domains:
        totals.append(f"{sum(domains[u][domain][0] for u in domains if domain in domains[u])} / "
                      f"{sum(domains[u][domain][1] for u in domains if domain in domains[u])}")
    rows.append(totals)
    out += table(["unit"] + all_domains, rows)
    out.append("")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"power_table: {len(power)} instances, {len(flops)} flops, {len(tree)} tree cells, "
          f"{total * 1e3:.2f} mW, written to {args.out}")


if __name__ == "__main__":
    main()
