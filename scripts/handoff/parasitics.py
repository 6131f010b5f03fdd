#!/usr/bin/env python3
"""Copies sign-off's SPEF of each RC corner into the hand-off folder, once each is shown to be of the layout.

usage: parasitics.py SIGNOFF_DIR FINAL.def HANDOFF_DIR

Prints one line per check, writes them to HANDOFF_DIR/checks/parasitics.rpt and copies nothing when any fails.
"""

import hashlib
import json
import os
import shutil
import sys

# Hand-off name, sign-off's corner and the order of the corners by capacitance
CORNERS = [("slow", "slow_1p08V_125C"), ("typ", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C")]


def plain(name):
    return name.replace("\\", "")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def read_def(path):
    """Design name, the master of each component, and the connections of every net that carries wiring."""
    design = None
    masters = {}
    nets = {}
    section = None
    net = connections = None
    routed = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if section is None:
                if fields[0] == "DESIGN":
                    design = fields[1]
                elif fields[0] in ("COMPONENTS", "NETS"):
                    section = fields[0]
                elif fields[0] in ("FILLS", "SPECIALNETS", "VIAS", "PINS", "BLOCKAGES"):
                    section = "skip " + fields[0]
                continue
            if fields[0] == "END" and fields[1:2] == [section.split()[-1]]:
                section = None
                continue
            if section == "COMPONENTS":
                if fields[0] == "-":
                    masters[plain(fields[1])] = fields[2]
            elif section == "NETS":
                if fields[0] == "-":
                    net, connections, routed = plain(fields[1]), set(), False
                    fields = fields[2:]
                if connections is not None:
                    # Connections come first, up to the net's first option
                    head = line.split("+")[0] if "+" in line else line
                    words = head.replace("(", " ( ").replace(")", " ) ").split()
                    for index, word in enumerate(words):
                        if word == "(" and index + 2 < len(words):
                            inst, pin = words[index + 1], words[index + 2]
                            connections.add(("port", plain(pin)) if inst == "PIN" else (plain(inst), plain(pin)))
                    if "+" in line or ";" in line:
                        nets[net] = connections
                        connections = None
                if "ROUTED" in fields:
                    routed = True
                if ";" in line and net is not None:
                    if not routed:
                        nets.pop(net, None)
                    net = None
    return design, masters, nets


def read_spef(path):
    """Header fields, total capacitance in pF and the connections of each D_NET, with the cell of each pin."""
    header = {}
    names = {}
    nets = {}
    repeated = []
    total = 0.0
    section = None
    connections = None
    with open(path) as handle:
        for line in handle:
            if not line.startswith("*"):
                continue
            fields = line.split()
            keyword = fields[0]
            if keyword in ("*DESIGN", "*DIVIDER", "*DELIMITER", "*C_UNIT", "*SPEF"):
                header[keyword] = fields[1:]
                continue
            if keyword in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES", "*END"):
                section = keyword
                continue
            if keyword == "*D_NET":
                net = plain(names.get(fields[1], fields[1]))
                if net in nets:
                    repeated.append(net)
                connections = nets[net] = set()
                total += float(fields[2])
                continue
            if section == "*NAME_MAP" and len(fields) == 2:
                names[keyword] = fields[1]
            elif section == "*CONN" and keyword in ("*I", "*P"):
                delimiter = header.get("*DELIMITER", [":"])[0]
                if keyword == "*P":
                    connections.add(("port", plain(names.get(fields[1], fields[1])), None))
                else:
                    inst, _, pin = fields[1].rpartition(delimiter)
                    cell = fields[fields.index("*D") + 1] if "*D" in fields else None
                    connections.add((plain(names.get(inst, inst)), plain(pin), cell))
    scale = float(header["*C_UNIT"][0]) if "*C_UNIT" in header else None
    unit = header.get("*C_UNIT", [None, None])[1]
    return header, nets, repeated, total * scale if scale and unit == "PF" else None


class Checks:
    def __init__(self):
        self.lines = []
        self.failed = False

    def report(self, name, ok, detail):
        line = f"{'PASS' if ok else 'FAIL'} {name}: {detail}"
        print(line, flush=True)
        self.lines.append(line)
        self.failed |= not ok


def some(items, count=3):
    items = sorted(items)
    return ", ".join(str(item) for item in items[:count]) + (f" and {len(items) - count} more" if len(items) > count else "")


BENCH_CHECKS = {"bench", "coverage", "mutants"}


def check_record(checks, signoff, layout):
    record = os.path.join(signoff, "report.json")
    if not os.path.isfile(record):
        checks.report("sign-off record", False, f"no {record}")
        return
    with open(record) as handle:
        report = json.load(handle)
    ours = digest(layout)
    of_layout = ours in report.get("inputs", {}).values()
    verdict = report.get("verdict")
    # An open verdict serves only where what stands open judges the bench, which the layout does not touch
    statuses = {name: check.get("status") for name, check in report.get("checks", {}).items()}
    open_checks = sorted(name for name, status in statuses.items() if status == "open")
    other = sorted(name for name, status in statuses.items() if status not in ("pass", "open", "n/a"))
    bench_only = verdict == "OPEN" and open_checks and set(open_checks) <= BENCH_CHECKS and not other
    detail = f"verdict {verdict}"
    if verdict == "OPEN":
        detail += f" (open: {', '.join(open_checks) or 'nothing named'}" + (f"; not passed: {', '.join(other)}" if other else "") + ")"
    if of_layout:
        detail += ", signed off this final.def" if verdict == "PASS" else ", extracted from this final.def"
    else:
        detail += f", its inputs hold no final.def of digest {ours[:12]}"
    checks.report("sign-off record", of_layout and (verdict == "PASS" or bench_only), detail)


def check_spef(checks, rc, path, design, masters, routed):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        checks.report(f"SPEF {rc}", False, f"sign-off wrote no {path}")
        return None
    header, nets, repeated, total = read_spef(path)
    name = header.get("*DESIGN", ["?"])[0].strip('"')
    divider = header.get("*DIVIDER", ["?"])[0]
    checks.report(f"SPEF {rc} design", name == design and divider == "/",
                  f"*DESIGN {name} against the DEF's {design}, divider {divider}"
                  + ("" if divider == "/" else " (this reader takes / alone)"))

    missing = set(routed) - set(nets)
    extra = set(nets) - set(routed)
    checks.report(f"SPEF {rc} nets", not missing and not extra and not repeated,
                  f"{len(nets)} D_NETs for {len(routed)} routed nets of the DEF, {len(repeated)} repeated, "
                  f"{len(missing)} routed nets without one" + (f" ({some(missing)})" if missing else "")
                  + f", {len(extra)} of no routed net" + (f" ({some(extra)})" if extra else ""))

    # Each D_NET joins exactly the DEF's pins of its net, on the DEF's cells
    wrong = []
    for net in set(nets) & set(routed):
        pins = {(inst, pin) for inst, pin, _ in nets[net]}
        cells = {cell for inst, pin, cell in nets[net] if inst != "port" and cell and masters.get(inst) != cell}
        if pins != routed[net] or cells:
            wrong.append(net)
    checks.report(f"SPEF {rc} connections", not wrong,
                  f"{len(wrong)} D_NETs whose pins or cells differ from the DEF" + (f" ({some(wrong)})" if wrong else ""))
    return total


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    signoff, layout, folder = sys.argv[1:]
    checks = Checks()
    totals = {}
    try:
        check_record(checks, signoff, layout)
        design, masters, routed = read_def(layout)
        for rc, corner in CORNERS:
            totals[rc] = check_spef(checks, rc, os.path.join(signoff, "parasitics", f"{corner}.spef"),
                                    design, masters, routed)
        if all(totals.values()):
            ordered = totals["slow"] > totals["typ"] > totals["fast"]
            checks.report("SPEF corners", ordered, ", ".join(f"{rc} {total:.3f} pF" for rc, total in totals.items())
                          + ("" if ordered else ", not in the order slow, typ, fast"))
        else:
            checks.report("SPEF corners", False, "total capacitance not read from every corner")
    except (OSError, ValueError, KeyError, IndexError) as error:
        checks.report("parasitics", False, f"could not be read: {error}")

    os.makedirs(os.path.join(folder, "checks"), exist_ok=True)
    with open(os.path.join(folder, "checks", "parasitics.rpt"), "w") as handle:
        handle.write("\n".join(checks.lines) + "\n")
    if checks.failed:
        sys.exit("handoff: FAIL (sign-off's parasitics)")
    for rc, corner in CORNERS:
        shutil.copyfile(os.path.join(signoff, "parasitics", f"{corner}.spef"), os.path.join(folder, f"awaji_chip_{rc}.spef"))
        print(f"awaji_chip_{rc}.spef: sign-off's {corner}.spef")


if __name__ == "__main__":
    main()
