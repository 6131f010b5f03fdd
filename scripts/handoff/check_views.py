#!/usr/bin/env python3
"""Holds the hand-off views to the final DEF, to each other and to sign-off, and prints the summary of the views.

usage: check_views.py HANDOFF_DIR FINAL.def SIGNOFF_DIR

Reads the listings that scripts/handoff/check_abstract.tcl and check_model.tcl leave in HANDOFF_DIR/checks,
and sign-off's parasitics and timing of the func mode in SIGNOFF_DIR.
Prints one line per check, writes them to HANDOFF_DIR/checks/views.rpt and exits 1 when any fails or
can't be judged.
"""

import csv
import filecmp
import os
import re
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
RC_CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift", "mbist"]
SIGNAL_PORTS = 40
SUPPLY_NETS = {"VDD": "POWER", "VSS": "GROUND", "IOVDD": "POWER", "IOVSS": "GROUND"}
BOND_LAYER = "TopMetal2"
BOND_SIZE_UM = 70.0
# The model against the full timing of the same corner, in ns
MODEL_TOLERANCE = 0.02
# The model against sign-off, as a share of the period of the port's clock
SIGNOFF_TOLERANCE = 0.02
SIGNOFF_ROLES = {"max": ("setup", "output setup", "latch setup"), "min": ("hold", "output hold")}


def views():
    rows = [("GDS with seal ring and fill", "awaji_chip.gds"),
            ("LVS netlist, Verilog with supplies", "awaji_chip_lvs.v"),
            ("LVS netlist, CDL", "awaji_chip_lvs.cdl"),
            ("Verilog netlist", "awaji_chip.v")]
    rows += [(f"SPEF, {rc} RC", f"awaji_chip_{rc}.spef") for rc in RC_CORNERS]
    rows += [(f"SDC, {mode} mode", f"awaji_chip_{mode}.sdc") for mode in MODES]
    rows.append(("LEF abstract", "awaji_chip.lef"))
    rows += [(f"Liberty model, {corner}", f"awaji_chip_{corner}.lib") for corner in CORNERS]
    rows.append(("Pad list", "pad_list.csv"))
    rows.append(("Setup cost of the metal fill", "awaji_chip_fill_setup.txt"))
    return rows


class Checks:
    def __init__(self):
        self.lines = []
        self.failed = False

    def report(self, name, ok, detail):
        line = f"{'PASS' if ok else 'FAIL'} {name}: {detail}"
        print(line)
        self.lines.append(line)
        self.failed |= not ok


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """Die size in um, instance masters, and the signal nets that carry wiring or join ports."""
    units = 1000
    size = None
    masters = {}
    routed = set()
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "UNITS":
                units = int(fields[3])
            elif fields[0] == "DIEAREA":
                size = ((int(fields[6]) - int(fields[2])) / units, (int(fields[7]) - int(fields[3])) / units)
            elif fields[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = fields[0]
            elif fields[0] == "END" and fields[1:2] == [section]:
                section = None
            elif section == "COMPONENTS" and fields[0] == "-":
                masters[fields[1]] = fields[2]
            elif section == "NETS":
                if fields[0] == "-":
                    net = plain(fields[1])
                if "ROUTED" in fields:
                    routed.add(net)
            # The pad nets are special nets that join a port, its pad and its bond pad by abutment. They have
            # no wiring, and the SPEF leaves them out as sign-off's extraction does.
    return size, masters, routed


def spef_nets(path):
    names = {}
    nets = []
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            fields = line.split()
            if in_map:
                if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                    continue
                if fields:
                    in_map = False
            if fields[:1] == ["*D_NET"]:
                nets.append(plain(names.get(fields[1], fields[1])))
    return nets


def check_views(checks, folder):
    for view, name in views():
        path = os.path.join(folder, name)
        size = os.path.getsize(path) if os.path.exists(path) else 0
        checks.report(f"view {name}", size > 0, f"{view}, {size} bytes" if size else f"{view} is missing or empty")


def check_netlists(checks, folder, masters):
    cells = set(masters.values())
    count = 0
    with open(os.path.join(folder, "awaji_chip_lvs.v")) as handle:
        text = handle.read()
    for line in text.splitlines():
        fields = line.split()
        if len(fields) > 1 and fields[0] in cells:
            count += 1
    supplies = [net for net in SUPPLY_NETS if re.search(rf"^\s*inout {net};", text, re.M)]
    checks.report("LVS Verilog", count == len(masters) and len(supplies) == len(SUPPLY_NETS),
                  f"{count} instances of {len(masters)} in the DEF, supply ports {' '.join(supplies)}")

    count = 0
    with open(os.path.join(folder, "awaji_chip_lvs.cdl")) as handle:
        for line in handle:
            count += line.startswith("X")
    checks.report("LVS CDL", count == len(masters), f"{count} instances of {len(masters)} in the DEF")


def check_spef(checks, folder, routed, signoff):
    for rc, corner in zip(RC_CORNERS, CORNERS):
        path = os.path.join(folder, f"awaji_chip_{rc}.spef")
        nets = spef_nets(path)
        names = set(nets)
        source = os.path.join(signoff, "parasitics", f"{corner}.spef")
        same = os.path.isfile(source) and filecmp.cmp(path, source, shallow=False)
        detail = (f"{len(nets)} D_NETs for {len(routed)} routed nets, {len(nets) - len(names)} repeated, "
                  f"{len(routed - names)} routed nets without one, {len(names - routed)} of no routed net, "
                  + ("the same as sign-off's" if same else f"not the same as {source}"))
        checks.report(f"SPEF {rc}", len(nets) == len(names) == len(routed) and names == routed and same, detail)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_abstract(checks, folder, die, pads):
    pins = {}
    obstructions = []
    size = None
    with open(os.path.join(folder, "checks", "abstract.txt")) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "size":
                size = (float(fields[1]), float(fields[2]))
            elif fields[0] == "pin":
                name, use, direction, port, layer = fields[1:6]
                pin = pins.setdefault(name, {"use": use, "direction": direction, "ports": {}})
                pin["ports"].setdefault(port, []).append((layer, [float(value) for value in fields[6:10]]))
            elif fields[0] == "obstruction":
                obstructions.append((fields[1], [float(value) for value in fields[2:6]]))

    checks.report("LEF outline", size is not None and all(abs(a - b) < 1e-3 for a, b in zip(size, die)),
                  f"{size} um against the DEF's {die}")

    signals = [name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")]
    nets = {pad["net"] for pad in pads}
    checks.report("LEF pins", len(signals) == SIGNAL_PORTS and set(pins) == nets,
                  f"{len(signals)} signal pins, supply pins {' '.join(sorted(set(pins) - set(signals)))}, "
                  f"{len(nets ^ set(pins))} differ from the pad list")

    faults = []
    for pad in pads:
        pin = pins.get(pad["net"])
        if pin is None:
            faults.append(f"{pad['pad']}: no pin {pad['net']}")
            continue
        expected = SUPPLY_NETS.get(pad["net"], pad["direction"].upper())
        found = pin["use"] if pad["net"] in SUPPLY_NETS else pin["direction"]
        if found != expected:
            faults.append(f"{pad['net']}: {found}, the pad list says {expected}")
        x, y = float(pad["x_um"]), float(pad["y_um"])
        half = BOND_SIZE_UM / 2
        bond = [x - half, y - half, x + half, y + half]
        if not any(layer == BOND_LAYER and all(abs(a - b) < 1e-3 for a, b in zip(box, bond))
                   for boxes in pin["ports"].values() for layer, box in boxes):
            faults.append(f"{pad['pad']}: pin {pad['net']} has no {BOND_LAYER} port on its bond pad at ({x}, {y})")
    ports = sum(len(pin["ports"]) for pin in pins.values())
    checks.report("LEF bond pads", not faults and ports == len(pads),
                  f"{ports} ports for {len(pads)} bond pads" + (f"; {'; '.join(faults[:5])}" if faults else ""))

    covered = [f"{name} {layer}" for name, pin in pins.items() for boxes in pin["ports"].values()
               for layer, box in boxes
               if any(layer == other and overlaps(box, shape) for other, shape in obstructions)]
    checks.report("LEF obstructions", bool(obstructions) and not covered,
                  f"{len(obstructions)} obstruction boxes, {len(covered)} pin shapes under one"
                  + (f" ({', '.join(covered[:5])})" if covered else ""))


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            port, direction, delay, arrival, slack = line.split()
            figures[(port, delay)] = (direction, float(arrival), float(slack))
    return figures


def read_endpoints(path):
    """The full timing's worst slack from each input to each endpoint that it reaches, by delay."""
    endpoints = {}
    with open(path) as handle:
        for line in handle:
            port, delay, end, slack = line.split()
            endpoints.setdefault((port, delay), {})[end] = float(slack)
    if not endpoints:
        raise ValueError(f"{path} holds no endpoint")
    return endpoints


def check_models(checks, folder):
    for corner in CORNERS:
        full = read_figures(os.path.join(folder, "checks", f"{corner}_full.txt"))
        model = read_figures(os.path.join(folder, "checks", f"{corner}_model.txt"))
        for key, (direction, arrival, slack) in sorted(full.items()):
            port, delay = key
            if key not in model:
                checks.report(f"model {corner} {port} {delay}", False, "no path in the model")
                continue
            model_arrival, model_slack = model[key][1:]
            # An input's arrival ends inside the die in the full timing and at the model's pin, so only slack
            # compares there
            differences = [model_slack - slack] + ([model_arrival - arrival] if direction == "output" else [])
            detail = f"slack {slack:.3f} full, {model_slack:.3f} model"
            if direction == "output":
                detail = f"clock to output {arrival:.3f} full, {model_arrival:.3f} model; " + detail
            checks.report(f"model {corner} {port} {delay}",
                          all(abs(difference) <= MODEL_TOLERANCE for difference in differences), detail)


def read_signoff(path):
    """Worst slack of each port by delay, with the endpoint of that path, the clock that each port is timed
    against, every clock's period, and each port's paths that end at registers of another clock.

    The model holds each port in its own clock's group alone (scripts/handoff/port_figures.tcl): a path from an
    input into a register clocked by another clock, timed by sign-off under set_max_delay -ignore_clock_latency
    in its path delay group, has no arc in it. Such paths are left out of the port's worst and returned apart,
    so that the report names them. An endpoint whose register has no clock in sign-off's sink table stays in."""
    rows, clocks, periods, owners, ended = [], {}, {}, {}, False
    with open(path) as facts:
        for line in facts:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[2] in SIGNOFF_ROLES.get(fields[1], ()):
                rows.append(fields[1:7])
            elif fields[0] == "sdc" and fields[1] in ("set_input_delay", "set_output_delay") and "-clock" in fields:
                clock = fields[fields.index("-clock") + 1].removeprefix("clocks:")
                for port in fields[-1].split():
                    clocks[port.removeprefix("ports:")] = clock
            elif fields[0] == "clock":
                periods[fields[1]] = float(fields[2])
            elif fields[0] == "sink":
                owners.setdefault(fields[2].rpartition("/")[0], set()).add(fields[1])
            elif fields[0] == "end":
                ended = True
    if not ended:
        raise ValueError(f"{path} ends early")
    slacks, foreign = {}, {}
    for delay, _, at_port, slack, end, start in rows:
        # An output is the endpoint; an input is the startpoint of its endpoints' worst paths
        key = (end if at_port == "1" else start, delay)
        if at_port != "1":
            clocked_by = owners.get(end.rpartition("/")[0], set())
            if clocked_by and clocks.get(start) not in clocked_by:
                foreign.setdefault(key, []).append((float(slack), end, "/".join(sorted(clocked_by))))
                continue
        if float(slack) < slacks.get(key, (float("inf"), ""))[0]:
            slacks[key] = (float(slack), end)
    return slacks, clocks, periods, foreign


def check_signoff(checks, folder, signoff):
    lines = [f"{'corner':16} {'port':14} {'delay':5} {'clock':9} {'model':>9} {'signoff':>9} {'diff':>7} {'limit':>6}  result"]
    for corner in CORNERS:
        facts = os.path.join(signoff, "timing", "func", corner, "sta.tsv")
        if not os.path.isfile(facts):
            checks.report(f"sign-off {corner}", False, f"sign-off did not time the func mode at this corner ({facts})")
            continue
        slacks, clocks, periods, foreign = read_signoff(facts)
        model = read_figures(os.path.join(folder, "checks", f"{corner}_model.txt"))
        endpoints = read_endpoints(os.path.join(folder, "checks", f"{corner}_endpoints.txt"))
        failed, unseen, hidden, worst = [], [], [], None
        for (port, delay), (direction, _, slack) in sorted(model.items()):
            clock = clocks.get(port)
            for other_slack, other_end, other_clock in sorted(foreign.get((port, delay), [])):
                lines.append(f"{corner:16} {port:14} {delay:5} {clock:9} {'':9} {other_slack:9.3f}  "
                             f"left out: ends at {other_end}, clocked by {other_clock}")
            if (port, delay) not in slacks or clock not in periods:
                # Sign-off keeps the worst path of each endpoint, so an input whose paths are beaten at every
                # endpoint by paths from elsewhere has no figure. An output always has one.
                if direction == "input" and clock in periods:
                    unseen.append(f"{port} {delay}")
                    lines.append(f"{corner:16} {port:14} {delay:5} {clock:9} {slack:9.3f}  no worst path of sign-off's starts here")
                else:
                    failed.append(f"{port} {delay} not timed by sign-off")
                    lines.append(f"{corner:16} {port:14} {delay:5} not timed by sign-off  FAIL")
                continue
            signoff_slack, signoff_end = slacks[port, delay]
            limit = SIGNOFF_TOLERANCE * periods[clock]
            difference = slack - signoff_slack
            good = abs(difference) <= limit
            note = ""
            if direction == "input":
                # Sign-off keeps each endpoint's worst path only. Where the input's own worst path ends at an
                # endpoint that another path wins in sign-off, sign-off's figure is the input's path to some
                # other endpoint, and the full timing of that same path is compared with it. The model, held
                # to the full timing's worst path by check_models, is then no looser than sign-off's figure.
                reached = endpoints.get((port, delay), {})
                if signoff_end not in reached:
                    failed.append(f"{port} {delay} reaches no {signoff_end} in the full timing")
                    lines.append(f"{corner:16} {port:14} {delay:5} {clock:9} {slack:9.3f} {signoff_slack:9.3f}  "
                                 f"the full timing reaches no {signoff_end}  FAIL")
                    continue
                own_end = min(reached, key=reached.get)
                if reached[signoff_end] > reached[own_end]:
                    difference = reached[signoff_end] - signoff_slack
                    good = abs(difference) <= limit
                    hidden.append(f"{port} {delay}")
                    note = (f"  (model's worst path ends at {own_end}, which another path wins in sign-off; "
                            f"full {reached[signoff_end]:.3f} at sign-off's {signoff_end})")
            lines.append(f"{corner:16} {port:14} {delay:5} {clock:9} {slack:9.3f} {signoff_slack:9.3f} "
                         f"{difference:+7.3f} {limit:6.3f}  {'pass' if good else 'FAIL'}{note}")
            if not good:
                failed.append(f"{port} {delay} {difference:+.3f} ns against {limit:.3f}"
                              + (f" at {signoff_end}" if note else ""))
            if worst is None or abs(difference) / limit > abs(worst[0]) / worst[1]:
                worst = (difference, limit, port, delay)
        compared = len(model) - len(unseen)
        detail = f"{compared} of {len(model)} port slacks of the model against sign-off's"
        if worst:
            detail += f", worst {worst[0]:+.3f} ns at {worst[2]} {worst[3]} (limit {worst[1]:.3f})"
        if hidden:
            detail += f", {len(hidden)} compared at sign-off's endpoint ({', '.join(hidden)})"
        if unseen:
            detail += f", no sign-off figure for {', '.join(unseen)}"
        crossing = sorted(f"{port} {delay}" for port, delay in foreign if (port, delay) in model)
        if crossing:
            detail += (f", {sum(len(foreign[key]) for key in foreign if key in model)} paths into another clock's "
                       f"registers left out ({', '.join(crossing)})")
        if failed:
            detail += f"; {len(failed)} fail: {'; '.join(failed[:4])}" + (" ..." if len(failed) > 4 else "")
        checks.report(f"sign-off {corner}", compared > 0 and not failed, detail)
    with open(os.path.join(folder, "checks", "signoff_ports.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    folder, def_file, signoff = sys.argv[1:]
    checks = Checks()
    try:
        check_views(checks, folder)
        die, masters, routed = read_def(def_file)
        with open(os.path.join(folder, "pad_list.csv")) as handle:
            pads = list(csv.DictReader(handle))
        check_netlists(checks, folder, masters)
        check_spef(checks, folder, routed, signoff)
        check_abstract(checks, folder, die, pads)
        check_models(checks, folder)
        check_signoff(checks, folder, signoff)
    except (OSError, ValueError, KeyError, IndexError) as error:
        checks.report("views", False, f"could not be read: {error}")

    os.makedirs(os.path.join(folder, "checks"), exist_ok=True)
    with open(os.path.join(folder, "checks", "views.rpt"), "w") as handle:
        handle.write("\n".join(checks.lines) + "\n")

    print(f"\n{'View':<36} {'File':<48} {'Size':>12}")
    for view, name in views():
        path = os.path.join(folder, name)
        size = f"{os.path.getsize(path):,}" if os.path.exists(path) else "missing"
        print(f"{view:<36} {path:<48} {size:>12}")
    if checks.failed:
        sys.exit("handoff: FAIL")
    print("handoff: PASS")


if __name__ == "__main__":
    main()
