#!/usr/bin/env python3
"""Switching activity of every net of a flat netlist, from an RTL simulation's VCD, written as SAIF.

usage: netlist_activity.py RTL.vcd OUT.saif --scope workload_activity_tb.bench.dut --netlist FLAT.v
       --liberty LIB [LIB ...] [--end-us TIME]

The dump gives the sources. A register keeps its RTL name in the flat netlist, as the escaped net
u_core.u_ptp.sum[3] that one output of its flop drives, and the flop's other output carries the
complement. The SRAMs and clock gates that the RTL instantiates keep its instance names, so their
outputs are read from the dump as well, and so are the ports. Every net that a combinational cell
drives is evaluated from the cell's Liberty function at each time step of the dump, with no cell
delay, so a net changes at most once per step, as in a gate simulation without delays. A net that
depends on a source the dump lacks takes the dump's own value where the dump names it, and is left
to the timer otherwise. Each flop's next state is held against its register at every rising edge of
its clock, so that a dump of another design fails.
"""

import argparse
import re
import sys

CHUNK_STEPS = 1 << 15
MINIMUM_EVALUATED = 0.95
MAXIMUM_DIFFERING = 0.01


def fail(message):
    sys.exit(f"netlist_activity: {message}")


# Liberty

def read_liberty(paths):
    """Per cell: its output pins' functions (None where a pin has none) and its flip-flop, if any."""
    cells = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        stack = []
        for line in handle:
            text = line.strip()
            bare = re.sub(r'"[^"]*"', '""', text)
            header = re.match(r"(\w+)\s*\((.*)\)\s*\{", text)
            for _opened in range(bare.count("{")):
                kind, name = (header.group(1), header.group(2).strip().strip('"')) if header else ("", "")
                header = None
                stack.append((kind, name))
                if kind == "cell" and len(stack) == 2:
                    cells[name] = {"outputs": {}, "state": set(), "ff": None}
                elif kind in ("ff", "latch") and len(stack) == 3:
                    cell = cells[stack[1][1]]
                    cell["state"].update(part.strip() for part in name.split(","))
                    if kind == "ff":
                        cell["ff"] = {"state": [part.strip() for part in name.split(",")]}
            for _closed in range(bare.count("}")):
                if not stack:
                    fail(f"{path}: unbalanced braces")
                stack.pop()
            if len(stack) < 3 or stack[1][0] != "cell":
                continue
            cell = cells[stack[1][1]]
            attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", text)
            if not attribute:
                continue
            key, value = attribute.group(1), attribute.group(2).strip()
            kind, name = stack[-1]
            if kind == "ff" and len(stack) == 3:
                cell["ff"][key] = value
            elif kind in ("pin", "bus") and (len(stack) == 3 or (len(stack) == 4 and stack[2][0] == "bus")):
                if key == "direction" and value == "output":
                    cell["outputs"].setdefault(name, None)
                elif key == "function" and kind == "pin":
                    cell["outputs"][name] = value
        handle.close()
        if stack:
            fail(f"{path}: unbalanced braces")
    if not cells:
        fail("no cell in the Liberty files")
    return cells


def compile_function(text):
    """A Liberty function as a Python expression over whole-chunk waveforms; M is all ones."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z_0-9]*|[01]|[!()'*&+|^]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        return None
    position = 0
    names = []

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            result = f"(M ^ {primary()})"
        elif token == "(":
            result = expression()
            if take() != ")":
                raise ValueError(text)
        elif token == "1":
            result = "M"
        elif token == "0":
            result = "0"
        elif re.match(r"[A-Za-z_]", token):
            if token not in names:
                names.append(token)
            result = f"v[{names.index(token)}]"
        else:
            raise ValueError(text)
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def conjunction():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def expression():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    try:
        body = expression()
    except (ValueError, IndexError):
        return None
    if position != len(tokens):
        return None
    return eval(f"lambda v, M: {body}"), names


# Netlist

def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if len(re.findall(r"^module\s+(\S+)", text, re.M)) != 1:
        fail(f"{path}: expected one flat module")
    body = text.split(";", 1)[1]
    ports = {}
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule" or statement.startswith("wire"):
            continue
        declaration = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
        if declaration:
            direction, msb, lsb, names = declaration.groups()
            for name in names.split(","):
                if msb is None:
                    ports[name.strip()] = direction
                else:
                    step = -1 if int(msb) >= int(lsb) else 1
                    for index in range(int(msb), int(lsb) + step, step):
                        ports[f"{name.strip()}[{index}]"] = direction
            continue
        if statement.startswith("assign"):
            fail(f"{path}: assign statements are not read: {statement[:80]}")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"{path}: unparsed statement: {statement[:80]}")
        master, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", connections):
            if net.startswith("{"):
                # A bus pin's concatenation names its most significant bit first
                parts = [part.strip() for part in net[1:-1].split(",")]
                for index, part in enumerate(parts):
                    if part:
                        pins[f"{pin}[{len(parts) - 1 - index}]"] = part.lstrip("\\")
            elif net.strip():
                pins[pin] = net.strip().lstrip("\\")
        if connections.count(".") and not pins:
            fail(f"{path}: pins of {name} unparsed")
        cells[name.lstrip("\\")] = (master, pins)
    if not cells:
        fail(f"{path}: no instances")
    return cells, ports


def bus_base(pin):
    return pin.split("[")[0]


# Dump

def bit_names(name, width, msb, lsb):
    if width == 1 and msb is None:
        return [name]
    if msb is None:
        msb, lsb = width - 1, 0
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


TIME_UNITS = {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6, "ms": 1e-3, "s": 1.0}


def saif_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--scope", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--end-us", type=float, help="the time at which the run ended the dump")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    cells, ports = read_netlist(args.netlist)

    # Drivers and functions
    driver = {}
    functions = {}
    for name, (master, pins) in cells.items():
        if master not in library:
            continue
        outputs = library[master]["outputs"]
        for pin, net in pins.items():
            if bus_base(pin) in outputs or pin in outputs:
                if net in driver:
                    fail(f"net {net} has two drivers, {driver[net][0]}/{driver[net][1]} and {name}/{pin}")
                driver[net] = (name, pin)
    for port, direction in ports.items():
        if direction == "input":
            driver.setdefault(port, (None, port))
    compiled = {}
    for master, entry in library.items():
        for pin, function in entry["outputs"].items():
            if function is None or function.strip() in entry["state"]:
                continue
            names = set(re.findall(r"[A-Za-z_][A-Za-z_0-9]*", function))
            if names & entry["state"]:
                continue
            result = compile_function(function)
            if result is None:
                fail(f"{master}/{pin}: function {function!r} unparsed")
            compiled[(master, pin)] = result
    complement_pin = {}
    for master, entry in library.items():
        ff_outputs = {pin: function.strip() for pin, function in entry["outputs"].items()
                      if function and function.strip() in entry["state"]}
        if len(ff_outputs) == 2:
            first, second = ff_outputs
            complement_pin[master] = {first: second, second: first}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if (master, pin) in compiled:
                functions[net] = (name, master, pin)

    # Each flop's next state, to be held against its register at the clock's rising edges
    flop_parts = {}
    for master, entry in library.items():
        flop = entry["ff"]
        if not flop or "clocked_on" not in flop or "next_state" not in flop:
            continue
        parts = {}
        for key in ("clocked_on", "next_state", "clear", "preset"):
            if key in flop:
                parts[key] = compile_function(flop[key])
                if parts[key] is None:
                    fail(f"{master}: {key} {flop[key]!r} unparsed")
        state_pins = {function.strip(): pin for pin, function in entry["outputs"].items() if function}
        parts["outputs"] = [state_pins.get(flop["state"][0]), state_pins.get(flop["state"][1])]
        flop_parts[master] = parts
    flops = []
    for name, (master, pins) in cells.items():
        parts = flop_parts.get(master)
        if parts is None:
            continue
        true_pin, inverted_pin = parts["outputs"]
        expressions = {key: (parts[key][0], [pins.get(pin) for pin in parts[key][1]])
                       for key in ("clocked_on", "next_state", "clear", "preset") if key in parts}
        flops.append((name, pins.get(true_pin), pins.get(inverted_pin), expressions))

    # Dump definitions: each bit below the scope that names a source
    wanted = args.scope.split(".")
    try:
        source = open(args.source)
    except OSError as error:
        fail(f"cannot read {args.source}: {error.strerror}")
    scopes = []
    timescale = None
    found_scope = False
    variables = {}
    named = {}
    from_dump = {}
    line_number = 0
    dump_bits = 0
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
            scopes.append(text.split()[2])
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
            if scopes[:len(wanted)] != wanted:
                continue
            width, code, name, msb, lsb = match.groups()
            width = int(width)
            if msb is not None and lsb is None:
                lsb = msb
            msb = None if msb is None else int(msb)
            lsb = None if lsb is None else int(lsb)
            names = bit_names(".".join(scopes[len(wanted):] + [name]), width, msb, lsb)
            if len(names) != width:
                fail(f"{args.source}:{line_number}: {width} bits but a range of {len(names)}")
            dump_bits += width
            for index, bit_name in enumerate(names):
                net = None
                if bit_name in driver:
                    net = bit_name
                elif "." in bit_name:
                    cell, pin = bit_name.rsplit(".", 1)
                    if cell in cells and pin in cells[cell][1]:
                        candidate = cells[cell][1][pin]
                        if driver.get(candidate) == (cell, pin):
                            net = candidate
                if net is None:
                    continue
                entry = variables.setdefault(code, {"width": width, "bits": {}})
                if entry["width"] != width:
                    fail(f"{args.source}:{line_number}: identifier {code} seen with two widths")
                if net in functions:
                    named.setdefault(net, (code, index))
                else:
                    from_dump.setdefault(net, (code, index))
                entry["bits"].setdefault(index, set()).add(net)
            continue
        if text.startswith("$enddefinitions"):
            break
    else:
        fail(f"{args.source}: no $enddefinitions")
    if not found_scope:
        fail(f"{args.source}: no scope {args.scope}")
    if timescale is None:
        fail(f"{args.source}: no $timescale")
    scale = re.match(r"(\d+)\s*(fs|ps|ns|us|ms|s)$", timescale)
    if not scale:
        fail(f"{args.source}: unparsed timescale {timescale}")
    if not from_dump:
        fail(f"no bit below {args.scope} names a net, macro pin or port of {args.netlist}")

    # Sources: the dump's nets, each flop's complement, constant and evaluated nets in order
    complements = {}
    for net, (name, pin) in list(driver.items()):
        if name is None or net not in from_dump:
            continue
        master, pins = cells[name]
        other = complement_pin.get(master, {}).get(pin)
        if other and pins.get(other) and pins[other] not in from_dump:
            complements[pins[other]] = net
    order = []
    state = {}
    known = set(from_dump) | set(complements)

    def visit(net):
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in known or state.get(current) == "done":
                continue
            if current not in functions:
                state[current] = "done"
                continue
            if expanded:
                state[current] = "done"
                order.append(current)
                continue
            if state.get(current) == "open":
                fail(f"combinational loop through net {current}")
            state[current] = "open"
            stack.append((current, True))
            name, master, pin = functions[current]
            _function, inputs = compiled[(master, pin)]
            for input_pin in inputs:
                upstream = cells[name][1].get(input_pin)
                if upstream is not None and state.get(upstream) != "done" and upstream not in known:
                    if state.get(upstream) == "open":
                        fail(f"combinational loop through net {upstream}")
                    stack.append((upstream, False))

    for net in functions:
        visit(net)
    evaluation = []
    for net in order:
        name, master, pin = functions[net]
        function, inputs = compiled[(master, pin)]
        evaluation.append((net, function, [cells[name][1].get(input_pin) for input_pin in inputs]))

    # Value changes, gathered into steps; a chunk of steps is evaluated at once
    last_value = {}
    totals = {}
    carried = {}
    carried_bits = {}
    fallback = set()
    flop_carry = {}
    flop_edges = [0, 0]
    step_times = []
    changes = {}
    current_time = None
    pending_time = None
    previous_time = None
    window_start = None

    def record(code, value):
        entry = variables.get(code)
        if entry is None:
            return
        width = entry["width"]
        value = value.lower()
        if len(value) < width:
            value = ("0" if value[0] in "01" else value[0]) * (width - len(value)) + value
        elif len(value) > width:
            fail(f"{args.source}:{line_number}: a value of {len(value)} bits for {width}")
        previous = last_value.get(code)
        for index in entry["bits"]:
            bit = value[index]
            if previous is not None and previous[index] == bit:
                continue
            if bit not in "01":
                fail(f"{args.source}:{line_number}: value {bit} on a traced bit; the activity needs a two-state run")
            open_step()
            changes.setdefault((code, index), []).append((len(step_times) - 1, bit == "1"))
        last_value[code] = value

    def open_step():
        nonlocal current_time
        if current_time == pending_time:
            return
        if len(step_times) == CHUNK_STEPS:
            evaluate(pending_time)
        step_times.append(pending_time)
        current_time = pending_time

    def evaluate(end_time):
        count = len(step_times)
        if not count:
            return
        mask = (1 << count) - 1
        durations = [step_times[index + 1] - step_times[index] for index in range(count - 1)]
        durations.append(end_time - step_times[-1])
        weights = []
        for place in range(max(durations).bit_length()):
            weights.append(int("".join("1" if duration >> place & 1 else "0" for duration in reversed(durations)), 2))

        waves = {}
        for code, entry in variables.items():
            for index, nets in entry["bits"].items():
                runs = changes.get((code, index), [])
                key = (code, index)
                value = carried_bits.get(key)
                if value is None:
                    if not runs or runs[0][0] != 0:
                        fail(f"{args.source}: a traced bit of identifier {code} has no value at the start of the dump")
                    value = runs[0][1]
                wave = 0
                start = 0
                for step, new in runs:
                    if value:
                        wave |= (1 << step) - (1 << start)
                    value = new
                    start = step
                if value:
                    wave |= mask ^ ((1 << start) - 1)
                carried_bits[key] = value
                for net in nets:
                    waves[net] = wave
        dump_waves = {net: waves[net] for net in named}
        for net, original in complements.items():
            waves[net] = mask ^ waves[original]
        for net, function, inputs in evaluation:
            values = [waves.get(upstream) for upstream in inputs]
            if None in values:
                if net in dump_waves:
                    waves[net] = dump_waves[net]
                    fallback.add(net)
                continue
            waves[net] = function(values, mask)
        for name, true_net, inverted_net, expressions in flops:
            state = waves.get(true_net)
            if state is None and waves.get(inverted_net) is not None:
                state = mask ^ waves[inverted_net]
            results = {}
            for key, (function, inputs) in expressions.items():
                values = [waves.get(upstream) for upstream in inputs]
                results[key] = None if None in values else function(values, mask)
            if state is None or None in results.values():
                continue
            clock, following = results["clocked_on"], results["next_state"]
            forced = results.get("clear", 0) | results.get("preset", 0)
            clock_before, following_before, forced_before = flop_carry.get(name, (clock & 1, 0, 1))
            rising = clock & (mask ^ ((clock << 1 | clock_before) & mask))
            held = forced | ((forced << 1 | forced_before) & mask)
            edges = rising & (mask ^ held)
            expected = (following << 1 | following_before) & mask
            flop_edges[0] += edges.bit_count()
            flop_edges[1] += ((state ^ expected) & edges).bit_count()
            flop_carry[name] = (clock >> (count - 1) & 1, following >> (count - 1) & 1, forced >> (count - 1) & 1)
        for net, wave in waves.items():
            before = carried.get(net)
            if before is None:
                before = wave & 1
            toggles = (wave ^ ((wave << 1 | before) & mask)).bit_count()
            high = sum((wave & weight).bit_count() << place for place, weight in enumerate(weights))
            total = totals.setdefault(net, [0, 0])
            total[0] += toggles
            total[1] += high
            carried[net] = wave >> (count - 1) & 1
        step_times.clear()
        changes.clear()

    for line in source:
        line_number += 1
        text = line.strip()
        if not text:
            continue
        head = text[0]
        if head == "#":
            if not text[1:].isdigit():
                fail(f"{args.source}:{line_number}: unparsed time: {text}")
            time = int(text[1:])
            if previous_time is not None and time < previous_time:
                fail(f"{args.source}:{line_number}: time runs backwards")
            if window_start is None:
                window_start = time
            previous_time = pending_time = time
        elif head in "01xzXZ":
            if pending_time is None:
                fail(f"{args.source}:{line_number}: a value before the first time")
            record(text[1:], text[0])
        elif head in "bB":
            parts = text.split()
            if len(parts) != 2 or pending_time is None:
                fail(f"{args.source}:{line_number}: unparsed vector change: {text}")
            record(parts[1], parts[0][1:])
        elif head == "$":
            if text.split()[0] not in ("$dumpvars", "$dumpall", "$dumpon", "$dumpoff", "$end", "$comment"):
                fail(f"{args.source}:{line_number}: unexpected command: {text}")
        elif head in "rR":
            continue
        else:
            fail(f"{args.source}:{line_number}: unparsed line: {text[:60]}")
    source.close()
    if window_start is None or previous_time == window_start:
        fail(f"{args.source}: fewer than two time steps")
    unit = float(scale.group(1)) * TIME_UNITS[scale.group(2)]
    end_time = previous_time
    if args.end_us is not None:
        end_time = max(previous_time, round(args.end_us * 1e-6 / unit))
        if (end_time - previous_time) * unit > 1e-6:
            fail(f"{args.source}: the dump stops at {previous_time * unit * 1e6:.1f} us, before the run's end at "
                 f"{args.end_us:.1f} us")
    evaluate(end_time)
    duration = end_time - window_start

    evaluated = sum(1 for net in functions if net in totals and net not in fallback)
    print(f"netlist_activity: {dump_bits} bits below {args.scope}, {len(from_dump)} nets read from the dump "
          f"and {len(complements)} complements, {evaluated} of {len(functions)} logic nets evaluated, "
          f"{len(totals)} nets over {duration * unit * 1e6:.1f} us")
    edges, wrong = flop_edges
    print(f"netlist_activity: the flops' next state, evaluated from the netlist, differs from the dump's "
          f"registers at {wrong} of {edges} clock edges")
    if evaluated < MINIMUM_EVALUATED * len(functions):
        fail(f"only {100.0 * evaluated / len(functions):.1f}% of the logic nets evaluated, below "
             f"{100.0 * MINIMUM_EVALUATED:.0f}%")
    if not edges:
        fail("no clock edge of a flop could be held against the dump")
    if wrong > MAXIMUM_DIFFERING * edges:
        fail(f"the flops' next state differs from the dump at {100.0 * wrong / edges:.2f}% of their clock edges, "
             f"above {100.0 * MAXIMUM_DIFFERING:.0f}%, so the dump and the netlist are not of one design")

    # SAIF, one entry per driver pin
    by_cell = {}
    port_lines = []
    for net, (toggles, high) in totals.items():
        name, pin = driver[net]
        entry = f"({saif_name(pin)} (T0 {duration - high}) (T1 {high}) (TX 0) (TC {toggles}))"
        if name is None:
            port_lines.append(entry)
        else:
            by_cell.setdefault(name, []).append(entry)
    with open(args.target, "w") as output:
        output.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )\n")
        output.write("(PROGRAM_NAME \"scripts/netlist_activity.py\")\n(DIVIDER / )\n")
        output.write(f"(TIMESCALE {scale.group(1)} {scale.group(2)})\n(DURATION {duration})\n")
        for level in wanted:
            output.write(f"(INSTANCE {saif_name(level)}\n")
        output.write("(NET\n" + "\n".join(port_lines) + "\n)\n")
        for name, entries in by_cell.items():
            output.write(f"(INSTANCE {saif_name(name)}\n(NET\n" + "\n".join(entries) + "\n)\n)\n")
        output.write(")\n" * len(wanted) + ")\n")

    print(f"netlist_activity: written to {args.target}")


if __name__ == "__main__":
    main()
