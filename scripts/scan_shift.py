#!/usr/bin/env python3
"""Scan shift check on a netlist: trace the chains, write the shift patterns, compare what came out."""

import argparse
import json
import random
import re
import sys
from pathlib import Path

SCAN_INPUTS = ["tdm_din[0]", "tdm_din[1]", "tdm_din[2]", "tdm_din[3]", "tdm_bclk", "tdm_fsync"]
SCAN_OUTPUTS = ["tdm_dout[0]", "tdm_dout[1]", "tdm_dout[2]", "tdm_dout[3]", "status[1]", "status[0]"]

# The specification's scan shift clock
SHIFT_MHZ = 25.0

# Bits shifted through each chain after its own length has passed
WALK_BITS = 48
RANDOM_BITS = 208


def fail(message):
    print(f"scan-sim: FAIL ({message})")
    sys.exit(1)


# Liberty: direction of every pin and the function of single-output cells
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = cells.setdefault(match.group(1), {"pins": {}, "functions": {}, "latch": False})
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and pin is not None:
                cell["pins"][pin] = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and pin is not None:
                cell["functions"][pin] = re.sub(r"[ ()]", "", match.group(1))
                continue
            if re.match(r"\s*latch\s*\(", line):
                cell["latch"] = True
    return cells


def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(";") + 1:]
    if re.search(r"^\s*assign\s", body, re.M):
        fail(f"{path} has assign statements, which the tracer does not follow")
    instances = []
    identifier = r"(?:\\\S+|[A-Za-z_][\w$]*)"
    statement = re.compile(r"^\s*(" + identifier + r")\s+(" + identifier + r")\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    for match in statement.finditer(body):
        cell, name, ports = match.groups()
        if cell in ("input", "output", "wire", "inout", "module"):
            continue
        pins = {}
        for pin, net in connection.findall(ports):
            if net:
                pins[pin] = net.strip()
        instances.append((cell, name.strip(), pins))
    return instances


def trace(netlist, liberty_files):
    library = read_liberty(liberty_files)
    instances = read_netlist(netlist)
    if not instances:
        fail(f"no instances read from {netlist}")

    loads = {}
    unknown = set()
    for index, (cell, name, pins) in enumerate(instances):
        info = library.get(cell)
        if info is None:
            unknown.add(cell)
            continue
        for pin, net in pins.items():
            if info["pins"].get(pin) == "input":
                loads.setdefault(net, []).append((index, pin))

    def kind(cell):
        info = library.get(cell, {"pins": {}, "functions": {}, "latch": False})
        outputs = [pin for pin, direction in info["pins"].items() if direction == "output"]
        if "SCD" in info["pins"] and "SCE" in info["pins"]:
            return "flop"
        if info["latch"]:
            return "latch"
        if len(outputs) == 1 and info["functions"].get(outputs[0]) in ("A", "!A"):
            return "buffer" if info["functions"][outputs[0]] == "A" else "inverter"
        if cell.startswith("sg13g2_IOPadOut"):
            return "output_pad"
        return "other"

    pad_inputs = {}
    pad_outputs = {}
    for cell, name, pins in instances:
        if cell.startswith("sg13g2_IOPadIn") and "pad" in pins:
            pad_inputs[pins["pad"]] = pins.get("p2c")
        if cell.startswith("sg13g2_IOPadOut") and "pad" in pins:
            pad_outputs[pins.get("c2p")] = pins["pad"]

    # Next scan stage from a net, through buffers and inverters: a flop's SCD or a latch's D
    def successors(net, inverted, depth=0):
        found = []
        ends = []
        if depth > 32:
            return found, ends
        for index, pin in loads.get(net, []):
            cell, name, pins = instances[index]
            cell_kind = kind(cell)
            if cell_kind == "flop" and pin == "SCD":
                found.append((index, inverted))
            elif cell_kind == "latch" and pin == "D":
                found.append((index, inverted))
            elif cell_kind in ("buffer", "inverter"):
                output = [p for p, d in library[cell]["pins"].items() if d == "output"][0]
                if output in pins:
                    more, more_ends = successors(pins[output], inverted ^ (cell_kind == "inverter"), depth + 1)
                    found += more
                    ends += more_ends
            elif cell_kind == "output_pad" and pin == "c2p":
                ends.append((pins.get("pad"), inverted))
        return found, ends

    chains = []
    for scan_in, scan_out in zip(SCAN_INPUTS, SCAN_OUTPUTS):
        start = pad_inputs.get(scan_in)
        if start is None:
            fail(f"no input pad drives {scan_in}")
        net = start
        inverted = False
        flops = []
        lockups = 0
        latches = []
        first = None
        last = None
        visited = set()
        while True:
            found, ends = successors(net, inverted)
            if len(found) > 1:
                names = ", ".join(instances[index][1] for index, _ in found)
                fail(f"chain from {scan_in} forks after {len(flops)} flops into {names}")
            if not found:
                if not flops:
                    fail(f"no scan flop follows {scan_in}")
                matching = [end for end in ends if end[0] == scan_out]
                if not matching:
                    reached = ", ".join(end[0] for end in ends) or "no output pad"
                    fail(f"chain from {scan_in} ends after {len(flops)} flops at {reached}, not {scan_out}")
                inverted = matching[0][1]
                break
            index, inverted = found[0]
            if index in visited:
                fail(f"chain from {scan_in} loops at {instances[index][1]}")
            visited.add(index)
            cell, name, pins = instances[index]
            if kind(cell) == "flop":
                flops.append(name)
                first = first or name
                last = name
                if "Q" in pins:
                    net = pins["Q"]
                elif "Q_N" in pins:
                    net = pins["Q_N"]
                    inverted = not inverted
                else:
                    fail(f"{name} has no output connected")
            else:
                lockups += 1
                latches.append({"name": name, "position": len(flops)})
                net = pins.get("Q")
                if net is None:
                    fail(f"lockup {name} has no output connected")
        for latch in latches:
            latch["before"] = flops[latch["position"] - 1] if latch["position"] else scan_in
            latch["after"] = flops[latch["position"]] if latch["position"] < len(flops) else scan_out
        chains.append({
            "scan_in": scan_in,
            "scan_out": scan_out,
            "length": len(flops),
            "lockups": lockups,
            "latches": latches,
            "inverted": inverted,
            "first": first,
            "last": last,
        })
    return chains, sorted(unknown)


# One line a cycle, one character a chain in the order of SCAN_INPUTS
def write_patterns(chains, path, seed):
    generator = random.Random(seed)
    longest = max(chain["length"] for chain in chains)
    cycles = longest + WALK_BITS + RANDOM_BITS
    columns = []
    for number, chain in enumerate(chains):
        bits = []
        for cycle in range(cycles):
            if cycle < WALK_BITS:
                # Walking one, shifted by the chain number so that chains swapped at the pads differ
                bits.append(1 if cycle % 8 == number % 8 else 0)
            else:
                bits.append(generator.randint(0, 1))
        columns.append(bits)
    with open(path, "w") as file:
        for cycle in range(cycles):
            file.write("".join(str(column[cycle]) for column in columns) + "\n")
    return cycles


def compare(chains, patterns, observed):
    applied = [line.strip() for line in Path(patterns).read_text().splitlines() if line.strip()]
    seen = [line.split() for line in Path(observed).read_text().splitlines() if line.strip()]
    seen = [fields[1] for fields in seen if fields[0] == "out"]
    if len(seen) != len(applied):
        return [f"{len(seen)} cycles observed for {len(applied)} applied"], []
    faults = []
    results = []
    for number, chain in enumerate(chains):
        length = chain["length"]
        expected = [int(line[number]) ^ int(chain["inverted"]) for line in applied]
        got = [line[number] for line in seen]
        checked = range(length, len(applied))
        mismatches = [cycle for cycle in checked if got[cycle] != str(expected[cycle - length])]
        unknown = [cycle for cycle in checked if got[cycle] not in "01"]

        # Latency that the outputs actually show, searched around the traced length
        measured = None
        window = len(applied) - length - 4
        for delay in range(max(1, length - 16), length + 17):
            span = range(delay, min(len(applied), delay + window))
            if all(got[cycle] == str(expected[cycle - delay]) for cycle in span):
                measured = delay
                break
        results.append({
            "chain": number,
            "compared": len(checked),
            "mismatches": len(mismatches),
            "unknown": len(unknown),
            "measured": measured,
        })
        if mismatches:
            faults.append(f"chain {number} ({chain['scan_in']} to {chain['scan_out']}): {len(mismatches)} of "
                          f"{len(checked)} bits wrong ({len(unknown)} unknown), first at cycle {mismatches[0]}, latency seen "
                          f"{measured if measured is not None else 'none'} against {length}")
    return faults, results


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    prepare = commands.add_parser("prepare")
    prepare.add_argument("netlist")
    prepare.add_argument("liberty", nargs="+")
    prepare.add_argument("--out", required=True)
    prepare.add_argument("--seed", type=int, default=1)
    prepare.add_argument("--flow-report")
    check = commands.add_parser("compare")
    check.add_argument("--out", required=True)
    check.add_argument("--report", required=True)
    arguments = parser.parse_args()
    folder = Path(arguments.out)

    if arguments.command == "prepare":
        if not Path(arguments.netlist).is_file():
            fail(f"no netlist {arguments.netlist}")
        folder.mkdir(parents=True, exist_ok=True)
        chains, unknown = trace(arguments.netlist, arguments.liberty)
        flow_lengths = {}
        if arguments.flow_report and Path(arguments.flow_report).is_file():
            for line in Path(arguments.flow_report).read_text().splitlines()[1:]:
                fields = line.split()
                if len(fields) >= 5 and fields[0].isdigit():
                    flow_lengths[int(fields[0])] = (int(fields[3]), int(fields[4]))
        for number, chain in enumerate(chains):
            chain["flow_report"] = flow_lengths.get(number)
        cycles = write_patterns(chains, folder / "patterns.txt", arguments.seed)
        state = {"netlist": arguments.netlist, "chains": chains, "cycles": cycles, "cells_without_view": unknown}
        (folder / "chains.json").write_text(json.dumps(state, indent=1))
        for number, chain in enumerate(chains):
            print(f"chain {number}: {chain['scan_in']} to {chain['scan_out']}, {chain['length']} flops, "
                  f"{chain['lockups']} lockups")
        print(f"cycles {cycles}")
        return

    state = json.loads((folder / "chains.json").read_text())
    observed = folder / "observed.txt"
    if not observed.is_file():
        fail(f"no simulation output {observed}")
    faults, results = compare(state["chains"], folder / "patterns.txt", observed)
    period_line = re.compile(r"^period ([0-9]+(?:\.[0-9]+)?)\s*$", re.M)
    periods = [match.group(1) for match in period_line.finditer(observed.read_text())]
    shift_mhz = None
    if len(periods) != 1:
        faults.append(f"the simulation printed {len(periods)} shift periods, not one")
    else:
        shift_mhz = 1000.0 / float(periods[0])
        if abs(shift_mhz - SHIFT_MHZ) > 0.001:
            faults.append(f"shift simulated at {shift_mhz:.3f} MHz, not the specification's {SHIFT_MHZ:.0f} MHz")
    for number, chain in enumerate(state["chains"]):
        flow = chain.get("flow_report")
        if flow and tuple(flow) != (chain["length"], chain["lockups"]):
            faults.append(f"chain {number}: the netlist holds {chain['length']} flops and {chain['lockups']} lockups, "
                          f"the flow's report {flow[0]} and {flow[1]}")

    lines = [f"Scan shift on {state['netlist']}", "",
             f"{'chain':>5}  {'scan_in':<12} {'scan_out':<12} {'length':>6} {'lockups':>7} {'flow':>6} "
             f"{'latency':>7} {'compared':>8} {'wrong':>6}  first / last"]
    for chain, result in zip(state["chains"], results or [{}] * len(state["chains"])):
        flow = chain.get("flow_report")
        lines.append(f"{result.get('chain', '-'):>5}  {chain['scan_in']:<12} {chain['scan_out']:<12} "
                     f"{chain['length']:>6} {chain['lockups']:>7} {flow[0] if flow else '-':>6} "
                     f"{str(result.get('measured', '-')):>7} {result.get('compared', '-'):>8} "
                     f"{result.get('mismatches', '-'):>6}  {chain['first']} / {chain['last']}")
    lines.append("")
    lines.append("Lockup latches, each after the given number of the chain's flops")
    lines.append(f"{'chain':>5} {'after':>6}  latch  (flop before / flop after)")
    for number, chain in enumerate(state["chains"]):
        for latch in chain["latches"]:
            lines.append(f"{number:>5} {latch['position']:>6}  {latch['name']}  ({latch['before']} / {latch['after']})")
    lines.append("")
    shift_text = f"{shift_mhz:.1f} MHz ({float(periods[0]):.1f} ns)" if shift_mhz else "an unknown clock"
    lines.append(f"{state['cycles']} shift cycles at {shift_text}. Each output is compared from the cycle after its "
                 f"chain's length on.")
    lines += faults
    verdict = "FAIL" if faults else "PASS"
    lines.append(f"scan-sim: {verdict}")
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[2:]))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
