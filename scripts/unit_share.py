#!/usr/bin/env python3
"""Share of each unit in a synthesized flat netlist.

usage: unit_share.py NETLIST.v [--rst OUT.rst]

Registers keep their hierarchical names, so each is counted in the unit that holds it. A gate
is shared out among the units whose registers, macro inputs or output ports it feeds through
other gates, in equal parts. Buffers and tie cells are counted apart, as the size check does.
"""

import argparse
import re
import sys
from collections import defaultdict

# Instances under u_core, grouped into the units of the specification
UNITS = [
    ("u_core.g_port[*].u_mac", "RMII MACs and CRC-32 (two)"),
    ("u_core.g_port[*].u_fifo_ram", "frame FIFO SRAM wrappers and collars"),
    ("u_core.g_port[*].u_fifo", "frame FIFOs (two)"),
    ("u_core.u_rx_parser", "receive parser"),
    ("u_core.u_jitter_buffer", "jitter buffer"),
    ("u_core.g_jitter_bank[*].u_ram", "jitter bank SRAM wrappers and collars"),
    ("u_core.u_playout", "playout"),
    ("u_core.u_tdm_in", "TDM input and frame count"),
    ("u_core.u_packetizer", "packetizer"),
    ("u_core.g_tx_bank[*].u_ram", "transmit bank SRAM wrappers and collars"),
    ("u_core.u_template_ram", "template SRAM wrapper and collar"),
    ("u_core.u_ptp", "PTP slave and wallclock"),
    ("u_core.u_media_nco", "media clock NCO"),
    ("u_core.u_cfg_ring", "configuration ring"),
    ("u_core.u_tap", "JTAG TAP"),
    ("u_core.u_mbist", "MBIST controller"),
    ("u_core.u_clock_reset", "clocks and resets"),
    ("u_core.u_status_pins", "status pins"),
]
TOP = "core glue and pads"
BUFFERS = re.compile(r"sg13g2_(buf_|tiehi|tielo)")
SEQUENTIAL = re.compile(r"sg13g2_(dfrbp|sdfbbp|dllrq|dlhq|dlygate|slgcp|lgcp)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "p2c", "pad_out"}


def unit_of(name):
    name = name.lstrip("\\")
    for pattern, unit in UNITS:
        regex = re.escape(pattern).replace(r"\*", r"\d+")
        if re.match(regex + r"[.\[$]", name):
            return unit
    return TOP


def read_netlist(path):
    text = open(path).read()
    cells = []
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+|bondpad_\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))
        cells.append((master, name, pins))
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        outputs.update(part.strip() for part in match.group(1).split(","))
    return cells, outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--rst")
    args = parser.parse_args()
    cells, _ = read_netlist(args.netlist)
    if len(cells) < 1000:
        print(f"unit-share: FAIL (only {len(cells)} cells read from {args.netlist})")
        return 1

    # Drivers of each net, and the gates whose inputs read it
    driver = {}
    for index, (master, name, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or (master.startswith("sg13g2_IOPad") and pin == "p2c"):
                driver[net] = index

    def is_gate(index):
        master = cells[index][0]
        return master.startswith("sg13g2_") and not SEQUENTIAL.match(master) and not master.startswith("sg13g2_IOPad")

    # Walk back from the inputs of every register, macro and pad, through gates
    reached = defaultdict(set)
    for index, (master, name, pins) in enumerate(cells):
        if is_gate(index):
            continue
        unit = unit_of(name)
        stack = [net for pin, net in pins.items() if pin not in OUTPUT_PINS]
        seen = set()
        while stack:
            net = stack.pop()
            source = driver.get(net)
            if source is None or source in seen or not is_gate(source):
                continue
            seen.add(source)
            reached[source].add(unit)
            stack.extend(net_in for pin, net_in in cells[source][2].items() if pin not in OUTPUT_PINS)

    registers = defaultdict(int)
    gates = defaultdict(float)
    buffers = 0
    unreached = 0
    for index, (master, name, pins) in enumerate(cells):
        if master.startswith(("RM_IHPSG13", "bondpad", "sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner")):
            continue
        if BUFFERS.match(master):
            buffers += 1
        elif SEQUENTIAL.match(master):
            registers[unit_of(name)] += 1
        elif reached[index]:
            for unit in reached[index]:
                gates[unit] += 1.0 / len(reached[index])
        else:
            unreached += 1
            gates[TOP] += 1
    total = sum(registers.values()) + sum(gates.values())
    order = [unit for _, unit in UNITS] + [TOP]
    rows = []
    for unit in dict.fromkeys(order):
        count = registers[unit] + gates[unit]
        if count:
            rows.append((unit, registers[unit], round(count), 100.0 * count / total))
    rows.sort(key=lambda row: -row[2])
    width = max(len(row[0]) for row in rows)
    for unit, regs, count, share in rows:
        print(f"{unit:<{width}}  {regs:>6}  {count:>7}  {share:5.1f}%")
    print(f"{'logic cells':<{width}}  {sum(registers.values()):>6}  {round(total):>7}  100.0%  "
          f"(buffers and ties apart: {buffers}; gates feeding nothing: {unreached})")

    if args.rst:
        lines = [".. Generated by scripts/unit_share.py from the synthesized netlist; do not edit.", "",
                 ".. list-table::", "   :header-rows: 1", "   :widths: 40 15 15 15", "",
                 "   * - unit", "     - sequential cells", "     - logic cells", "     - share"]
        for unit, regs, count, share in rows:
            lines += [f"   * - {unit}", f"     - {regs:,}", f"     - {count:,}", f"     - {share:.1f}%"]
        lines += [f"   * - total", f"     - {sum(registers.values()):,}", f"     - {round(total):,}", "     - 100%"]
        open(args.rst, "w").write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
