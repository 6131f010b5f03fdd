#!/usr/bin/env python3
"""Rewrites an RTL simulation's VCD into the pins of a flat netlist, one bit a variable.

usage: vcd_flatten.py IN.vcd OUT.vcd --scope workload_activity_tb.bench.dut --netlist FLAT.v

A register keeps its RTL name in the flat netlist, as the escaped net u_core.u_ptp.sum[3] that its flop
drives, so each bit of each variable below the scope is written as the output pin of the cell that drives
the net of that name, in a scope named after the cell, and a port bit as the port. Bits that name no net
of the netlist are dropped.
"""

import argparse
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from power_table import OUTPUT_PINS, read_netlist  # noqa: E402


def fail(message):
    sys.exit(f"vcd_flatten: {message}")


def identifiers():
    alphabet = [chr(code) for code in range(33, 127)]
    count = 0
    while True:
        value = count
        text = ""
        while True:
            text += alphabet[value % len(alphabet)]
            value //= len(alphabet)
            if not value:
                break
        yield text
        count += 1


def bit_names(name, width, msb, lsb):
    if width == 1 and msb is None:
        return [name]
    if msb is None:
        msb, lsb = width - 1, 0
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--scope", required=True)
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()

    cells, ports = read_netlist(args.netlist)
    drivers = {}
    for cell, (_master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers.setdefault(net.lstrip("\\"), []).append((cell, pin))
    port_bits = set()
    for port in ports:
        port_bits.add(port)

    wanted = args.scope.split(".")
    try:
        source = open(args.source)
    except OSError as error:
        fail(f"cannot read {args.source}: {error.strerror}")

    scopes = []
    variables = {}
    header = []
    timescale = None
    new_id = identifiers()
    matched = set()
    found_scope = False
    in_definitions = True
    line_number = 0
    for line in source:
        line_number += 1
        text = line.strip()
        if text.startswith("$timescale"):
            body = text
            while "$end" not in body:
                body += " " + next(source).strip()
                line_number += 1
            timescale = body.replace("$timescale", "").replace("$end", "").strip()
            continue
        if text.startswith("$scope"):
            parts = text.split()
            scopes.append(parts[2])
            if scopes == wanted:
                found_scope = True
            continue
        if text.startswith("$upscope"):
            scopes.pop()
            continue
        if text.startswith("$var"):
            match = re.match(r"\$var\s+\S+\s+(\d+)\s+(\S+)\s+(\S+)(?:\s+\[(-?\d+)(?::(-?\d+))?\])?\s+\$end", text)
            if not match:
                fail(f"{args.source}:{line_number}: unparsed variable: {text}")
            width, code, name, msb, lsb = match.groups()
            if scopes[:len(wanted)] != wanted:
                continue
            width = int(width)
            if msb is not None and lsb is None:
                lsb = msb
            msb = None if msb is None else int(msb)
            lsb = None if lsb is None else int(lsb)
            path = ".".join(scopes[len(wanted):] + [name])
            names = bit_names(path, width, msb, lsb)
            if len(names) != width:
                fail(f"{args.source}:{line_number}: {width} bits but a range of {len(names)}")
            entry = variables.setdefault(code, {"width": width, "bits": [], "last": None})
            if entry["width"] != width:
                fail(f"{args.source}:{line_number}: identifier {code} seen with two widths")
            ids = []
            for bit_name in names:
                places = drivers.get(bit_name, [])
                port = bit_name.split("[")[0] if "." not in bit_name else None
                if not places and port not in port_bits:
                    ids.append(None)
                    continue
                bit_id = next(new_id)
                ids.append(bit_id)
                matched.add(bit_name)
                if port in port_bits:
                    header.append(f"$var wire 1 {bit_id} {bit_name.replace('[', ' [', 1) if '[' in bit_name else bit_name} $end")
                for cell, pin in places:
                    header.append(f"$scope module {cell} $end")
                    header.append(f"$var wire 1 {bit_id} {pin} $end")
                    header.append("$upscope $end")
            entry["bits"].append(ids)
            continue
        if text.startswith("$enddefinitions"):
            in_definitions = False
            break
    if in_definitions:
        fail(f"{args.source}: no $enddefinitions")
    if not found_scope:
        fail(f"{args.source}: no scope {args.scope}")
    if not variables:
        fail(f"{args.source}: no variable below {args.scope}")
    if timescale is None:
        fail(f"{args.source}: no $timescale")

    output = open(args.target, "w")
    output.write(f"$timescale {timescale} $end\n")
    for level in wanted:
        output.write(f"$scope module {level} $end\n")
    output.write("\n".join(header) + "\n")
    for _level in wanted:
        output.write("$upscope $end\n")
    output.write("$enddefinitions $end\n")

    def change(code, value):
        entry = variables.get(code)
        if entry is None:
            return []
        width = entry["width"]
        value = value.lower()
        if len(value) < width:
            pad = value[0] if value[0] in "xz" else "0"
            value = pad * (width - len(value)) + value
        elif len(value) > width:
            fail(f"{args.source}:{line_number}: a value of {len(value)} bits for {width}")
        last = entry["last"]
        entry["last"] = value
        lines = []
        for ids in entry["bits"]:
            for index, bit_id in enumerate(ids):
                if bit_id is not None and (last is None or last[index] != value[index]):
                    lines.append(f"{value[index]}{bit_id}")
        return lines

    times = 0
    for line in source:
        line_number += 1
        text = line.strip()
        if not text:
            continue
        head = text[0]
        if head == "#":
            if not text[1:].isdigit():
                fail(f"{args.source}:{line_number}: unparsed time: {text}")
            output.write(text + "\n")
            times += 1
        elif head in "01xzXZ":
            lines = change(text[1:], text[0])
            if lines:
                output.write("\n".join(lines) + "\n")
        elif head in "bB":
            parts = text.split()
            if len(parts) != 2:
                fail(f"{args.source}:{line_number}: unparsed vector change: {text}")
            lines = change(parts[1], parts[0][1:])
            if lines:
                output.write("\n".join(lines) + "\n")
        elif head == "$":
            if text.split()[0] not in ("$dumpvars", "$dumpall", "$dumpon", "$dumpoff", "$end", "$comment"):
                fail(f"{args.source}:{line_number}: unexpected command: {text}")
        elif head in "rR":
            continue
        else:
            fail(f"{args.source}:{line_number}: unparsed line: {text[:60]}")
    output.close()
    if times < 2:
        fail(f"{args.source}: fewer than two time steps")
    bits = sum(len(ids) for entry in variables.values() for ids in entry["bits"])
    if not matched:
        fail(f"no bit below {args.scope} names a net or port of {args.netlist}")
    print(f"vcd_flatten: {len(matched)} of {bits} bits below {args.scope} name a net or port of the netlist, "
          f"{times} time steps, written to {args.target}")


if __name__ == "__main__":
    main()
