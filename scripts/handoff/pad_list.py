#!/usr/bin/env python3
"""Writes the pad list of the finished layout as CSV and as a reStructuredText table.

usage: pad_list.py FINAL.def SETTINGS.tcl LEF [LEF ...] [--csv FILE] [--rst FILE]

The LEF files must hold the pad cells and the bond pad. Exits 1 when the layout and the settings' pad
order disagree.
"""

import argparse
import csv
import re
import sys

SIDES = ["west", "north", "east", "south"]
BOND_PAD = "bondpad_70x70"
CORE_PINS = ("vdd", "vss")
IO_PINS = ("iovdd", "iovss")
COLUMNS = ["pad", "side", "order", "x_um", "y_um", "cell", "net", "direction", "drive", "supply"]
HEADINGS = ["Pad", "Side", "Order", "X (um)", "Y (um)", "Cell", "Net", "Direction", "Drive", "Supply"]


def read_pad_order(path):
    with open(path) as handle:
        text = handle.read()
    order = {}
    for side in SIDES:
        match = re.search(r"^set pads_%s \{(.*?)\}" % side, text, re.M | re.S)
        if not match:
            sys.exit(f"no pads_{side} in {path}")
        order[side] = match.group(1).split()
    return order


def read_lef(paths):
    """Size and pins (name to USE) of each macro."""
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = macros.setdefault(fields[1], {"size": None, "pins": {}})
                elif macro and fields[0] == "SIZE":
                    macro["size"] = (float(fields[1]), float(fields[3]))
                elif macro and fields[0] == "PIN":
                    pin = fields[1]
                    macro["pins"][pin] = "SIGNAL"
                elif macro and pin and fields[0] == "USE":
                    macro["pins"][pin] = fields[1]
                elif macro and pin and fields[0] == "END" and fields[1:2] == [pin]:
                    pin = None
    return macros


def read_def(path):
    """Die, placed components, port directions and the nets of instance pins, wildcards included."""
    units = 1000
    die = None
    components = {}
    ports = {}
    pin_nets = {}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "UNITS":
                units = int(fields[3])
            elif fields[0] == "DIEAREA":
                die = [int(value) for value in fields[2:4] + fields[6:8]]
            elif fields[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = fields[0]
                statement = ""
            elif fields[0] == "END" and fields[1:2] == [section]:
                section = None
            elif section:
                if fields[0] == "-":
                    statement = line
                elif statement:
                    statement += line
                # Nets are read up to their first option, ahead of the wiring
                ends = ";" in line or (section in ("NETS", "SPECIALNETS") and "+" in line)
                if statement and ends:
                    record(section, statement, components, ports, pin_nets)
                    statement = ""
    if die is None:
        sys.exit(f"no DIEAREA in {path}")
    return units, die, components, ports, pin_nets


def record(section, statement, components, ports, pin_nets):
    fields = statement.split()
    name = fields[1]
    if section == "COMPONENTS":
        match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if match:
            components[name] = (fields[2], int(match.group(1)), int(match.group(2)), match.group(3))
    elif section == "PINS":
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        net = re.search(r"\+ NET (\S+)", statement)
        ports[net.group(1) if net else name] = (direction.group(1) if direction else "INOUT",
                                                use.group(1) if use else "SIGNAL")
    else:
        connections = statement.split("+")[0]
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections):
            pin_nets[(inst, pin)] = name


def pin_net(pin_nets, inst, pin):
    return pin_nets.get((inst, pin)) or pin_nets.get(("*", pin))


def bond_centre(component, macros, units):
    master, x, y, orient = component
    width, height = macros[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def build_rows(order, macros, units, die, components, ports, pin_nets):
    rows = []
    faults = []
    listed = set()
    die_width, die_height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    for side in SIDES:
        centres = []
        for index, pad in enumerate(order[side], 1):
            inst = f"u_pad_{pad}"
            bond = f"IO_BOND_{inst}"
            listed.add(inst)
            if inst not in components or bond not in components:
                faults.append(f"{pad}: no pad {inst} or bond pad {bond} in the layout")
                continue
            cell = components[inst][0]
            if cell not in macros:
                faults.append(f"{pad}: no LEF of {cell}")
                continue
            x, y = bond_centre(components[bond], macros, units)
            centres.append((pad, x, y))
            net = pin_net(pin_nets, bond, "pad")
            if net is None or net not in ports:
                faults.append(f"{pad}: the bond pad is on no port")
                continue
            direction, use = ports[net]
            direction = {"POWER": "power", "GROUND": "ground"}.get(use, direction.lower())
            supplies = {pin: pin_net(pin_nets, inst, pin) for pin in CORE_PINS + IO_PINS}
            missing = [pin for pin, supply in supplies.items() if supply is None]
            if missing:
                faults.append(f"{pad}: supply pins {' '.join(missing)} of {cell} are on no net")
                continue
            core = "/".join(supplies[pin] for pin in CORE_PINS)
            io = "/".join(supplies[pin] for pin in IO_PINS)
            if use in ("POWER", "GROUND"):
                if net in (supplies[pin] for pin in CORE_PINS):
                    supply = f"core {core}"
                elif net in (supplies[pin] for pin in IO_PINS):
                    supply = f"I/O {io}"
                else:
                    faults.append(f"{pad}: supply net {net} is on none of the cell's supply pins")
                    continue
            else:
                supply = f"I/O {io}, core {core}"
            drive = re.search(r"(\d+)mA", cell)
            rows.append({"pad": pad, "side": side, "order": index, "x_um": number(x), "y_um": number(y),
                         "cell": cell, "net": net, "direction": direction,
                         "drive": f"{drive.group(1)} mA" if drive else "", "supply": supply})

        # The bond pad must lie on its side, in the settings' order (west and east from north to south,
        # north and south from west to east)
        for pad, x, y in centres:
            distances = {"west": x, "east": die_width - x, "south": y, "north": die_height - y}
            if min(distances, key=distances.get) != side:
                faults.append(f"{pad}: bond pad at ({number(x)}, {number(y)}) is not on the {side} side")
        along = [-y if side in ("west", "east") else x for _, x, y in centres]
        if along != sorted(along):
            faults.append(f"{side}: bond pads are not in the settings' order")

    for inst, component in components.items():
        if inst.startswith("u_pad_") and inst not in listed:
            faults.append(f"{inst} ({component[0]}) is in no pad list of the settings")
    return rows, faults


def write_csv(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(rows)


def write_rst(path, rows):
    cells = [HEADINGS] + [[str(row[column]) or "-" for column in COLUMNS] for row in rows]
    widths = [max(len(line[index]) for line in cells) for index in range(len(COLUMNS))]
    rule = "   " + " ".join("=" * width for width in widths)

    def line(values):
        return ("   " + " ".join(value.ljust(width) for value, width in zip(values, widths))).rstrip()

    text = [".. Generated by scripts/handoff/pad_list.py from the finished layout (make pad-list); do not edit.",
            "",
            "Each pad is listed by side, counted from the north end on the west and east sides and from the",
            "west end on the north and south sides. The bond pad centre is given from the die's lower left",
            "corner, and the supply column names the nets on the pad cell's supply pins.",
            "",
            ".. table:: Pads of awaji_chip",
            "",
            rule, line(cells[0]), rule]
    text += [line(values) for values in cells[1:]]
    text += [rule, ""]
    with open(path, "w") as handle:
        handle.write("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("settings")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--csv")
    parser.add_argument("--rst")
    args = parser.parse_args()
    if not args.csv and not args.rst:
        parser.error("give --csv, --rst or both")

    order = read_pad_order(args.settings)
    macros = read_lef(args.lefs)
    if BOND_PAD not in macros:
        sys.exit(f"no LEF of {BOND_PAD} among {' '.join(args.lefs)}")
    units, die, components, ports, pin_nets = read_def(args.def_file)
    rows, faults = build_rows(order, macros, units, die, components, ports, pin_nets)
    for fault in faults:
        print(f"pad-list: {fault}")
    if faults or not rows:
        sys.exit("pad-list: FAIL")

    if args.csv:
        write_csv(args.csv, rows)
    if args.rst:
        write_rst(args.rst, rows)
    print(f"pad-list: {len(rows)} pads, {sum(row['direction'] in ('input', 'output') for row in rows)} signal")


if __name__ == "__main__":
    main()
