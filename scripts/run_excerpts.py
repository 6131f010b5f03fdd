#!/usr/bin/env python3
"""Short excerpts of a finished sign-off run for its record: worst paths, clock trees, IR drop, DRC and test results."""

import argparse
import csv
import json
import re
import sys
from collections import Counter
from pathlib import Path

MODES = ("func", "shift", "mbist")
PATHS_SHOWN = 5
INCREMENTS_SHOWN = 3
CHECK_REPORTS = ("scan_shift", "mbist", "reset", "sfd_latency", "clock_tree", "ir_mbist", "drc_windows")
NUMBER = re.compile(r"^-?\d+(\.\d+)?(e[-+]?\d+)?$")

# Path lines as the timer writes them, by count of leading numbers, edge mark and text
ROW_FORMS = (
    ((3, 5), True, r"\S+ \([^)]*\)"),
    ((1,), False, r"data (arrival|required) time|slack \((MET|VIOLATED)\)"),
    ((2,), False, r"clock \S+ \((rise|fall) edge\)|clock (source latency|uncertainty|reconvergence pessimism)"
                  r"|clock network delay \(\w+\)|library \w+ time|(max|min)_delay|output external delay"
                  r"|time (borrowed from endpoint|given to startpoint)"),
    ((2,), True, r"input external delay"),
)


class Unreadable(Exception):
    pass


def fail(message):
    raise Unreadable(message)


def literal(name):
    return f"``{name}``"


def table(headers, rows):
    cells = [[str(cell) if str(cell) else "-" for cell in row] for row in rows]
    widths = [max([len(header)] + [len(row[column]) for row in cells]) for column, header in enumerate(headers)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells]
    return lines + [rule, ""]


def cells(count):
    return f"{count} cell" if count == 1 else f"{count} cells"


def heading(text, underline):
    return [text, underline * len(text), ""]


def code_block(lines):
    return [".. code-block:: text", ""] + [f"   {line}".rstrip() for line in lines] + [""]


def figure(report, name):
    if not isinstance(report["figures"].get(name), (int, float)):
        fail(f"report.json has no figure {name}")
    return report["figures"][name]


def read_text(path, what):
    if not path.is_file():
        fail(f"{what} {path} is missing")
    text = path.read_text(errors="replace")
    if not text.strip():
        fail(f"{what} {path} is empty")
    return text


# Timing reports

class Row:
    def __init__(self, incr, time, edge, text):
        self.incr, self.time, self.edge, self.text = incr, time, edge, text
        found = re.match(r"^(\S+) \(([^)]*)\)$", text)
        self.pin, self.cell = (found.group(1), found.group(2)) if found else (None, None)

    def instance(self):
        return self.pin.rpartition("/")[0] if self.pin and "/" in self.pin else self.pin


def parse_row(line, where):
    tokens = line.split()
    numbers = []
    while tokens and NUMBER.match(tokens[0]):
        numbers.append(float(tokens.pop(0)))
    edge = tokens.pop(0) if tokens and tokens[0] in ("^", "v") else ""
    text = " ".join(tokens)
    if not any(len(numbers) in counts and bool(edge) == edged and re.fullmatch(form, text) for counts, edged, form in ROW_FORMS):
        fail(f"{where}: cannot read the line '{line.strip()}'")
    return Row(numbers[-2] if len(numbers) > 1 else None, numbers[-1], edge, text)


class TimingPath:
    def __init__(self, text, where):
        lines = text.splitlines()
        header = {}
        key = None
        body = 0
        for body, line in enumerate(lines):
            if line.startswith("Fanout"):
                break
            found = re.match(r"^(Startpoint|Endpoint|Path Group|Path Type): (.*)$", line)
            if found:
                key = found.group(1)
                header[key] = found.group(2).strip()
            elif line.strip() and key:
                header[key] += " " + line.strip()
        else:
            fail(f"{where}: a path has no table")
        for needed in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
            if needed not in header:
                fail(f"{where}: a path has no '{needed}' line")
        self.start, _, self.start_kind = header["Startpoint"].partition(" ")
        self.end, _, self.end_kind = header["Endpoint"].partition(" ")
        self.group, self.type = header["Path Group"], header["Path Type"]
        self.where = f"{where}, path to {self.end}"

        rows, borrowing = [], False
        for line in lines[body + 1:]:
            if not line.strip() or set(line.strip()) == {"-"}:
                continue
            if line.strip() == "Time Borrowing Information":
                borrowing = True
            elif borrowing:
                if not re.match(r"^\S.*\S\s+-?\d+\.\d+$", line):
                    fail(f"{self.where}: cannot read the time borrowing line '{line.strip()}'")
            else:
                rows.append(parse_row(line, self.where))
        texts = [row.text for row in rows]
        for needed in ("data arrival time", "data required time"):
            if needed not in texts:
                fail(f"{self.where}: no '{needed}' line")
        slack_rows = [row for row in rows if re.match(r"^slack \((MET|VIOLATED)\)$", row.text)]
        if len(slack_rows) != 1:
            fail(f"{self.where}: no slack line")
        self.slack = slack_rows[0].time
        arrival_at = texts.index("data arrival time")
        required_at = texts.index("data required time", arrival_at)
        self.launch_rows = rows[:arrival_at]
        self.capture_rows = rows[arrival_at + 1:required_at]
        self.arrival = rows[arrival_at].time
        self.required = rows[required_at].time
        self.split_launch()

    def split_launch(self):
        rows = self.launch_rows
        first = next((at for at, row in enumerate(rows) if row.pin and row.instance() == self.start), None)
        if first is None:
            fail(f"{self.where}: the startpoint {self.start} is not on the path")
        if rows[first].pin == self.start:
            self.launch_pin_at, self.data_rows = None, rows[first:]
        else:
            self.launch_pin_at, self.data_rows = first, rows[first + 1:]
        if not self.data_rows:
            fail(f"{self.where}: the path has no data stages")
        self.end_pin = self.data_rows[-1].pin
        if self.end_pin is None:
            fail(f"{self.where}: the last stage names no pin")

    def role(self):
        checks = [row.text.split()[1] for row in self.capture_rows if re.match(r"^library \w+ time$", row.text)]
        if "output port" in self.end_kind:
            return "output setup" if self.type == "max" else "output hold"
        if "latch" in self.end_kind:
            return "latch setup" if self.type == "max" else "latch hold"
        if checks:
            return checks[0]
        return "max delay" if self.type == "max" else "min delay"

    def launch_line(self):
        rows = self.launch_rows
        edge = next((row for row in rows if re.match(r"^clock \S+ \((rise|fall) edge\)$", row.text)), None)
        clock = f"{edge.text.split()[1]} {edge.text.split()[2][1:]} at {edge.time:.4f}" if edge else "no clock"
        if self.launch_pin_at is not None:
            tree = [row for row in rows[:self.launch_pin_at] if row.cell and row.cell not in ("in", "out")]
            pin = rows[self.launch_pin_at]
            return f"{pin.time:10.4f}          launch clock at {pin.pin.rpartition('/')[2]} ({clock}, {cells(len(tree))})"
        delay = next((row for row in rows if row.text == "input external delay"), None)
        if delay is None:
            return f"{self.data_rows[0].time:10.4f}          launch at {self.start} ({clock})"
        return f"{delay.time:10.4f}          input delay {delay.incr:.4f} at {self.start} ({clock})"

    def increment_lines(self):
        stages = [row for row in self.data_rows[:-1] if row.cell and row.cell not in ("in", "out") and row.incr is not None]
        largest = sorted(stages, key=lambda row: -row.incr)[:INCREMENTS_SHOWN]
        return [f"{row.time:10.4f} {row.incr:+8.4f} {row.text}" for row in stages if row in largest]

    def arrival_line(self):
        stages = [row for row in self.data_rows[:-1] if row.cell and row.cell not in ("in", "out")]
        return f"{self.arrival:10.4f}          data arrival, {cells(len(stages))}"

    def capture_lines(self):
        rows = self.capture_rows
        edge = next((row for row in rows if re.match(r"^clock \S+ \((rise|fall) edge\)$", row.text)), None)
        clock = f"{edge.text.split()[1]} {edge.text.split()[2][1:]} at {edge.time:.4f}" if edge else "no clock"
        pin_at = next((at for at, row in enumerate(rows) if row.pin and "/" in row.pin and row.instance() == self.end), None)
        if pin_at is not None:
            tree = [row for row in rows[:pin_at] if row.cell and row.cell not in ("in", "out")]
            pin = rows[pin_at].pin.rpartition("/")[2]
            capture = f"{rows[pin_at].time:10.4f}          capture clock at {pin} ({clock}, {cells(len(tree))})"
            after = rows[pin_at + 1:]
        else:
            base = next((at for at, row in enumerate(rows) if row.text.startswith("clock network delay")
                         or row.text in ("max_delay", "min_delay")), None)
            if base is None and edge is None:
                fail(f"{self.where}: no capture clock or path delay")
            if base is None:
                base = rows.index(edge)
            name = rows[base].text.replace("_", " ") if rows[base].text in ("max_delay", "min_delay") else f"capture clock, {clock}"
            if rows[base].text.startswith("clock network delay"):
                name = f"capture clock, {clock}, {rows[base].text.split('(')[-1].rstrip(')')} network"
            capture = f"{rows[base].time:10.4f}          {name}"
            after = rows[base + 1:]
        terms = []
        for row in after:
            if row.pin or row.incr is None or abs(row.incr) < 0.00005:
                continue
            label = {"clock uncertainty": "uncertainty", "clock reconvergence pessimism": "CRPR",
                     "output external delay": "output delay"}.get(row.text, row.text)
            label = re.sub(r"^library (\w+) time$", r"\1", label)
            terms.append(f"{label} {row.incr:+.4f}")
        required = f"{self.required:10.4f}          required" + (f": {', '.join(terms)}" if terms else "")
        return [capture, required]

    def excerpt(self):
        return [self.launch_line()] + self.increment_lines() + [self.arrival_line()] + self.capture_lines()


def read_paths(path):
    text = read_text(path, "timing report")
    blocks = re.split(r"\n(?=Startpoint: )", text)
    if not blocks[0].startswith("Startpoint: "):
        fail(f"{path}: '{blocks[0].strip().splitlines()[0]}' before the first path")
    return [TimingPath(block, str(path)) for block in blocks]


def read_endpoints(path):
    """Every endpoint's worst slack, from sign-off's table of timing facts, or None without one."""
    if not path.is_file():
        return None
    slacks, worst = {"max": [], "min": []}, {}
    with path.open(errors="replace") as facts:
        for number, line in enumerate(facts, 1):
            if line.startswith("slack\t"):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 7 or fields[1] not in slacks or not NUMBER.match(fields[4]):
                    fail(f"{path}:{number}: cannot read the slack line")
                _, side, role, port, slack, end_pin, start_pin = fields
                slacks[side].append((float(slack), role, port == "1", end_pin, start_pin))
            elif line.startswith("worst\t"):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3 or not NUMBER.match(fields[2]):
                    fail(f"{path}:{number}: cannot read the worst slack line")
                worst[fields[1]] = float(fields[2])
    for side in slacks:
        if not slacks[side] or side not in worst:
            fail(f"{path}: no {side} slacks")
    return slacks, worst


def owner(pin, port):
    return pin if port else pin.rpartition("/")[0]


def worst_endpoints(paths, endpoints, side):
    """The worst path to each of the worst distinct endpoints, with the report's path where it holds one."""
    chosen = []
    if endpoints is None:
        seen = set()
        for path in sorted(paths, key=lambda path: path.slack):
            if path.end not in seen:
                seen.add(path.end)
                chosen.append((path.slack, path.role(), path.start, path.end, path.end_pin, path))
        return chosen[:PATHS_SHOWN]
    seen = set()
    for slack, role, port, end_pin, start_pin in sorted(endpoints[0][side]):
        end = owner(end_pin, port)
        if end in seen:
            continue
        seen.add(end)
        start = start_pin if "/" not in start_pin else start_pin.rpartition("/")[0]
        match = next((path for path in paths if path.end_pin == end_pin and abs(path.slack - slack) < 0.00006), None)
        chosen.append((slack, role, start, end, end_pin, match))
        if len(chosen) == PATHS_SHOWN:
            break
    return chosen


def path_excerpt(rank, entry):
    slack, role, start, end, end_pin, path = entry
    group = f", group {path.group}" if path else ""
    lines = [f"{rank}. slack {slack:.4f} ({role}{group}) from {start}", f"   to {end_pin}"]
    if path is None:
        lines.append("   no stages shown, since the report's five paths of this group end elsewhere")
    else:
        lines += [f"   {line}" for line in path.excerpt()]
    return lines + [""]


def corner_names(report, mode):
    names = {}
    for key in report["figures"]:
        found = re.match(rf"^setup_slack_{mode}_((slow|typ|fast)\w*)_ns$", key)
        if found:
            names.setdefault(found.group(2), []).append(found.group(1))
    for role in ("slow", "fast"):
        if len(names.get(role, [])) != 1:
            fail(f"report.json: mode {mode} has {len(names.get(role, []))} {role} corners, not one")
    return names["slow"][0], names["fast"][0]


def timing_section(report, signoff, run, commit):
    figures = report["figures"]
    corners = {mode: corner_names(report, mode) for mode in MODES}
    excerpts, summary, unranked = {}, [], []
    for mode in MODES:
        for corner in corners[mode]:
            folder = signoff / "timing" / mode / corner
            endpoints = read_endpoints(folder / "sta.tsv")
            if endpoints is None:
                unranked.append(f"{mode} at {corner}")
            for side, word in (("max", "setup"), ("min", "hold")):
                paths = read_paths(folder / f"{word}.rpt")
                reported = min(path.slack for path in paths)
                worst = figure(report, f"{word}_slack_{mode}_{corner}_ns")
                if abs(reported - worst) > 0.00006:
                    fail(f"{folder / (word + '.rpt')}: worst slack {reported:.4f} ns, but report.json gives {worst:.6f} ns")
                if endpoints is not None and abs(endpoints[1][side] - worst) > 0.000002:
                    fail(f"{folder / 'sta.tsv'}: worst {word} slack {endpoints[1][side]} ns, but report.json gives {worst} ns")
                excerpts[word, mode, corner] = worst_endpoints(paths, endpoints, side)
            summary.append([mode, corner] + [f"{figures[f'{word}_slack_{mode}_{corner}_ns']:.4f}" for word in ("setup", "hold")]
                           + ([f"{len(endpoints[0]['max']):,}", f"{len(endpoints[0]['min']):,}"] if endpoints else ["-", "-"]))

    lines = heading("Timing", "-")
    lines += ["Slacks are in ns. Each mode and corner shows its five worst endpoints over every endpoint that sign-off",
              "timed, with recovery and output checks, and one path to each, so a macro or a register counts once at its",
              "worst pin. The stages come from setup.rpt and hold.rpt.", ""]
    if unranked:
        lines += [f"Sign-off left no table of every endpoint for {', '.join(unranked)}, so there the endpoints are ranked",
                  "over the paths of the reports alone, which hold five paths per path group.", ""]
    lines += table(["mode", "corner", "setup", "hold", "setup endpoints", "hold endpoints"], summary)

    order = [("setup", 0), ("setup", 1), ("hold", 1), ("hold", 0)]
    for word, corner_at in order:
        rendered = {}
        for mode in MODES:
            corner = corners[mode][corner_at]
            body = []
            for rank, entry in enumerate(excerpts[word, mode, corner], 1):
                body += path_excerpt(rank, entry)
            rendered.setdefault((corner, tuple(body[:-1])), []).append(mode)
        for (corner, body), modes in rendered.items():
            lines += heading(f"{word.capitalize()} at {corner}, {' and '.join(modes)}", "~")
            lines += code_block([f"run {run}, commit {commit}: {word}.rpt of {' and '.join(modes)} at {corner}", ""] + list(body))

    worst = min(excerpts[word, mode, corner][0][0] for (word, mode, corner) in excerpts if word == "setup")
    setters = [(mode, corner, excerpts["setup", mode, corner][0]) for (word, mode, corner) in excerpts
               if word == "setup" and abs(excerpts[word, mode, corner][0][0] - worst) < 0.000002]
    return lines, setters


# Clocks

def clock_figures(report):
    arrivals, skews = {}, {}
    for key, value in report["figures"].items():
        found = re.match(rf"^clock_arrival_(\w+?)_({'|'.join(MODES)})_((slow|typ|fast)\w*)_ns$", key)
        if found:
            arrivals[found.group(2), found.group(1), found.group(4)] = value
    for item in report["checks"]["clocks"]["items"]:
        if item["name"].startswith("port_skew/"):
            _, mode, corner, clock = item["name"].split("/")
            found = re.match(r"^([\d.e+-]+) ns \(at most ([\d.]+)\)", item["text"])
            if not found:
                fail(f"report.json: cannot read the clocks item {item['name']}: '{item['text']}'")
            skews[mode, clock, corner.split("_")[0]] = (float(found.group(1)), found.group(2))
    if not arrivals:
        fail("report.json has no clock arrival figures")
    return arrivals, skews


def merged_modes(rows_by_mode):
    """Modes with the same rows share one set of rows."""
    merged = {}
    for mode, rows in rows_by_mode.items():
        merged.setdefault(json.dumps(rows), []).append(mode)
    return [(" and ".join(modes), json.loads(rows)) for rows, modes in merged.items()]


def read_clock_tree(path):
    text = read_text(path, "check report")
    trees, verdicts, mode, in_table = {}, [], None, False
    for line in text.splitlines():
        found = re.match(r"^Clock trees in mode (\w+)", line)
        if found:
            mode = found.group(1)
            trees[mode] = []
            continue
        if re.match(r"^clock-check \w+: ", line):
            verdicts.append(line.strip())
            continue
        if line.startswith("clock ") and "sinks" in line.split():
            in_table = True
            continue
        if in_table and not line.strip():
            in_table = False
            continue
        if in_table:
            # clock, group (tree, or the early branch), corner, sinks, min, mean, max, skew, latest register
            fields = line.split()
            if mode is None or len(fields) != 9 or not all(NUMBER.match(field) for field in fields[3:8]):
                fail(f"{path}: cannot read the clock tree line '{line.strip()}'")
            trees[mode].append(fields[:8])
    if not trees or not verdicts:
        fail(f"{path}: no clock tree table or no verdict line")
    return trees, verdicts


def clocks_section(report, reports):
    arrivals, skews = clock_figures(report)
    lines = heading("Clock trees", "-")
    lines += ["Sign-off takes the mean arrival of each clock over all of its sinks, macros included, and the port",
              "skew as the largest distance of a port register from that mean. Times are in ns.", ""]
    rows_by_mode = {}
    for mode, clock, role in sorted(arrivals):
        rows_by_mode.setdefault(mode, {}).setdefault(clock, {})[role] = arrivals[mode, clock, role]
    table_rows = {}
    for mode, clocks in rows_by_mode.items():
        table_rows[mode] = []
        for clock, by_role in clocks.items():
            row = [clock] + [f"{by_role[role]:.3f}" if role in by_role else "-" for role in ("slow", "typ", "fast")]
            skew = [skews.get((mode, clock, role)) for role in ("slow", "typ", "fast")]
            row += [f"{value[0]:.3f}" if value else "-" for value in skew]
            row.append(next((value[1] for value in skew if value), "-"))
            table_rows[mode].append(row)
    rows = [[modes] + row for modes, mode_rows in merged_modes(table_rows) for row in mode_rows]
    lines += table(["mode", "clock", "arrival slow", "typ", "fast", "port skew slow", "typ", "fast", "limit"], rows)
    slews = [item for item in report["checks"]["clocks"]["items"] if item["name"].startswith("slew/")]
    slew_limit = next((re.search(r"\(at most ([\d.]+)\)", item["text"]).group(1) for item in slews
                       if re.search(r"\(at most ([\d.]+)\)", item["text"])), "-")
    lines += [f"Over all clocks, modes and corners the latest mean arrival is {figure(report, 'clock_latency_ns'):.3f} ns, the widest",
              f"spread between the earliest and latest sink of one clock {figure(report, 'clock_skew_ns'):.3f} ns, and the worst clock",
              f"slew at the typical corner {figure(report, 'clock_slew_ps'):.1f} ps (limit {slew_limit} ps).", ""]

    lines += ["The project's clock check gives the insertion delay at register clock pins alone, with derates, and",
              "the skew as the spread of those arrivals.", ""]
    if reports["clock_tree"] is None:
        lines += missing_line("clock_tree")
    else:
        rows = [[modes] + row for modes, mode_rows in merged_modes(reports["clock_tree"][0]) for row in mode_rows]
        lines += table(["mode", "clock", "group", "corner", "sinks", "min", "mean", "max", "skew"], rows)
        lines += code_block(reports["clock_tree"][1])
    return lines


# IR drop

def ir_section(report, signoff, reports):
    items = {item["name"].split("/", 1)[1]: item for item in report["checks"]["ir"]["items"] if item["name"].startswith("drop/")}
    if not items:
        fail("report.json: the ir check has no drop items")
    if not figure(report, "ir_drop_pct"):
        fail("report.json gives an IR drop of 0 %, so the supply is unknown")
    supply = figure(report, "ir_drop_mv") / figure(report, "ir_drop_pct") * 100
    rows, missing = [], []
    for net, item in sorted(items.items()):
        found = re.match(r"^([\d.e+-]+) % \(at most ([\d.]+)\), ([\d.e+-]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)", item["text"])
        if not found:
            fail(f"report.json: cannot read the ir item drop/{net}: '{item['text']}'")
        row = [net, found.group(3), f"{float(found.group(1)):.3f}", found.group(2), literal(found.group(4)),
               f"{found.group(5)}, {found.group(6)}"]
        voltages = signoff / "ir" / f"{net}.voltage.csv"
        if voltages.is_file():
            with voltages.open() as table_file:
                reader = csv.DictReader(table_file)
                if not reader.fieldnames or "Voltage" not in reader.fieldnames or "Instance" not in reader.fieldnames:
                    fail(f"{voltages}: no Voltage or Instance column")
                nodes = [(abs(float(node["Voltage"]) - (supply / 1000 if net.startswith("VDD") else 0)), node["Instance"])
                         for node in reader]
            if not nodes:
                fail(f"{voltages}: no nodes")
            node_drop, node = max(nodes, key=lambda node: node[0])
            row += [f"{len(nodes):,}", f"{1000 * node_drop:.2f}", literal(node)]
        else:
            missing.append(voltages.name)
            row += ["-", "-", "-"]
        rows.append(row)
    lines = heading("Static IR drop", "-")
    lines += [f"Sign-off solves each core supply statically, with ideal {supply / 1000:.2f} V sources at its pads. The worst node of its",
              "voltage table is shown beside the worst cell that sign-off names, as a check on the figures.", ""]
    lines += table(["net", "drop (mV)", "drop (%)", "limit (%)", "worst cell", "at (um)", "nodes", "worst node (mV)", "node"], rows)
    if missing:
        lines += [f"No voltage table was found ({', '.join(missing)}), so only sign-off's figures are shown.", ""]
    if reports["ir_mbist"] is None:
        lines += ["The project's check of the drop with each memory test group running:", ""] + missing_line("ir_mbist")
    else:
        limit, groups, verdict = reports["ir_mbist"]
        lines += [f"The project's check solves the same grid with each memory test group running, against {limit} on each net.", ""]
        lines += table(["group", "power (mW)", "macros (mW)", "VDD (mV)", "VSS (mV)", "result"],
                       [[row[0], row[2], row[3], row[4], row[6], row[8]] for row in groups])
        lines += code_block([verdict])
    return lines


def read_ir_mbist(path):
    text = read_text(path, "check report")
    limit = re.search(r"^Limit .*= ([\d.]+ mV)", text, re.M)
    verdict = re.search(r"^ir-mbist: .*$", text, re.M)
    groups, in_table = [], False
    for line in text.splitlines():
        if line.startswith("activity"):
            in_table = True
            continue
        if in_table and not line.strip():
            break
        if in_table:
            fields = line.split()
            if len(fields) != 9:
                fail(f"{path}: cannot read the activity line '{line.strip()}'")
            groups.append(fields)
    if not limit or not verdict or not groups:
        fail(f"{path}: no limit, activity table or verdict line")
    return limit.group(1), groups, verdict.group(0)


# DRC: sign-off's deck on the whole die, and the project's windows of the band between the core and the pad cells

def read_drc_windows(path):
    text = read_text(path, "check report")
    lines = text.splitlines()
    verdict = next((line for line in lines if line.startswith("drc-windows: ")), None)
    windows = [line for line in lines if re.match(r"^(south|north|west|east) ", line)]
    at_cut = next((line for line in lines if line.startswith("markers at the cut, by rule: ")), None)
    faults = [line for line in lines if line.startswith("fault: ")]
    if not verdict or len(windows) != 4 or at_cut is None:
        fail(f"{path}: no verdict, four windows and markers at the cut")
    return windows, at_cut, faults, verdict


def drc_section(report, reports):
    drc = check(report, "drc")
    lines = heading("DRC", "-")
    lines += [f"Sign-off's drc check: {drc['status']}.", ""]
    # Paths into the build folder are given from the project's root, wherever the folder lay
    lines += table(["item", "status", "result"],
                   [[literal(item["name"]), item["status"], re.sub(r"\S*/(signoff/\S+)", r"build/\1", item.get("text", ""))]
                    for item in drc["items"]])
    if drc.get("notes"):
        lines += code_block([f"note: {note}" for note in drc["notes"]])
    lines += heading("The kit's main and extra rules on the band between the core and the pad cells", "~")
    if reports["drc_windows"] is None:
        lines += missing_line("drc_windows")
    else:
        windows, at_cut, faults, verdict = reports["drc_windows"]
        shown = faults[:10] + ([f"({len(faults) - 10} more faults)"] if len(faults) > 10 else [])
        lines += ["Window, box in um, rules in its report, markers judged and markers at the cut.", ""]
        lines += code_block(windows + [at_cut] + shown + [verdict])
    return lines


# Test results

def check(report, name):
    if name not in report["checks"]:
        fail(f"report.json has no check '{name}'")
    return report["checks"][name]


def bench_section(report, signoff):
    bench = check(report, "bench")
    rows = []
    for item in bench["items"]:
        if not item["name"].startswith("run/"):
            continue
        run = item["name"][4:]
        log = read_text(signoff / "bench" / f"run.{run}.log", "bench log")
        found = re.search(r"\$finish at (\S+); walltime ([\d.]+) s", log)
        if not found:
            fail(f"{signoff / 'bench' / f'run.{run}.log'}: no line with the simulated and wall time")
        rows.append([run.replace("test=", ""), item["status"], item["text"], found.group(1), f"{float(found.group(2)):.1f}"])
    if not rows:
        fail("report.json: the bench check has no runs")
    others = [item for item in bench["items"] if not item["name"].startswith("run/")]
    lines = heading("Bench runs", "~")
    lines += [f"Sign-off's bench check: {bench['status']}, {sum(row[1] == 'pass' for row in rows)} of {len(rows)} runs passed, "
              f"{sum(item['status'] == 'pass' for item in others)} of {len(others)} other items.", ""]
    lines += table(["run", "status", "result", "simulated", "wall (s)"], rows)
    goals = check(report, "goals")
    if goals["items"]:
        lines += table(["figure", "status", "value"], [[literal(item["name"]), item["status"], item["text"]] for item in goals["items"]])
    gate = report["checks"].get("gatesim")
    if gate:
        passed = sum(item["status"] == "pass" for item in gate["items"])
        lines += [f"The same runs on the synthesized and final netlists: {gate['status']}, {passed} of {len(gate['items'])} passed.", ""]
    else:
        lines += ["Sign-off's report holds no runs on the netlists.", ""]
    return lines


def coverage_section(report, signoff):
    coverage = check(report, "coverage")
    rows = []
    for item in coverage["items"]:
        found = re.match(r"^([\d.]+) % \(at least ([\d.]+)\), (\d+) of (\d+) covered", item["text"])
        if item["name"] in ("lines", "branches") and not found:
            fail(f"report.json: cannot read the coverage item {item['name']}: '{item['text']}'")
        if found:
            rows.append([item["name"], item["status"], f"{float(found.group(1)):.1f}", found.group(2), f"{found.group(3)} of {found.group(4)}"])
    if not rows:
        fail("report.json: the coverage check has no line or branch figures")
    lines = heading("Coverage", "~")
    lines += table(["kind", "status", "covered (%)", "limit (%)", "points"], rows)
    uncovered = signoff / "coverage" / "uncovered.txt"
    if uncovered.is_file():
        files = Counter(line.split("\t")[0].rpartition(":")[0] for line in uncovered.read_text().splitlines() if line.strip())
        listed = ", ".join(f"{Path(name).name} {count}" for name, count in files.most_common()) or "none"
        lines += [f"Points listed in ``coverage/uncovered.txt``, by file: {listed}.", ""]
    else:
        lines += [f"{literal('coverage/uncovered.txt')} is missing.", ""]
    return lines


def mutants_section(report, signoff):
    mutants = check(report, "mutants")
    table_path = signoff / "mutants" / "mutants.csv"
    read_text(table_path, "mutant table")
    with table_path.open() as table_file:
        reader = csv.DictReader(table_file)
        if not reader.fieldnames or not {"draw", "verdict"} <= set(reader.fieldnames):
            fail(f"{table_path}: no draw or verdict column")
        counts = Counter((row["draw"], row["verdict"]) for row in reader)
    rows = []
    for item in mutants["items"]:
        found = re.match(r"^([\d.]+) % \(at least ([\d.]+)\)", item["text"])
        if not found:
            fail(f"report.json: cannot read the mutants item {item['name']}: '{item['text']}'")
        draw = item["name"]
        rows.append([draw, item["status"], found.group(1), found.group(2), counts[draw, "caught"], counts[draw, "equivalent"],
                     counts[draw, "survived"]])
    lines = heading("Mutants", "~")
    lines += table(["draw", "status", "caught (%)", "limit (%)", "caught", "equivalent", "survived"], rows)
    survivors = [note for note in mutants["notes"] if note.startswith("survivor")]
    if survivors:
        lines += ["Survivors:", ""] + [f"- {note}" for note in survivors] + [""]
    return lines


def read_scan_shift(path):
    text = read_text(path, "check report")
    lines = text.splitlines()
    header_at = next((at for at, line in enumerate(lines) if line.split()[:1] == ["chain"]), None)
    verdict = re.search(r"^scan-sim: .*$", text, re.M)
    if header_at is None or not verdict:
        fail(f"{path}: no chain table or verdict line")
    names = lines[header_at].split()
    wanted = ("chain", "scan_in", "scan_out", "length", "lockups", "compared", "wrong")
    if not all(name in names for name in wanted):
        fail(f"{path}: the chain table lacks one of the columns {', '.join(wanted)}")
    chains = []
    for line in lines[header_at + 1:]:
        if not line.strip():
            break
        fields = line.split()
        if len(fields) < len(names) or not fields[0].isdigit():
            fail(f"{path}: cannot read the chain line '{line.strip()}'")
        chains.append([fields[names.index(name)] for name in wanted])
    if not chains:
        fail(f"{path}: the chain table is empty")
    shift = re.search(r"^(\d+) shift cycles at ([\d.]+) ns", text, re.M)
    netlist = re.search(r"^Scan shift on (\S+)", text)
    findings = [line.strip() for line in lines if re.match(r"^chain \d+ \(", line)]
    return chains, shift and (shift.group(1), shift.group(2)), netlist and netlist.group(1), findings + [verdict.group(0)]


def read_reset(path):
    text = read_text(path, "check report")
    views, view = [], None
    for line in text.splitlines():
        found = re.match(r"^(\w+): (\S+), resets low from (\d+) to (\d+) ns, run to (\d+) ns, checked from (\d+) ns$", line)
        if found:
            view = {"name": found.group(1), "low": f"{found.group(3)} to {found.group(4)}", "checked": found.group(6), "pads": []}
            views.append(view)
        elif line.startswith("pad ") or not line.strip() or re.match(r"^reset-sim: ", line):
            continue
        elif view is not None:
            fields = line.split()
            if len(fields) != 6 or fields[4] != "ns" or not fields[3].isdigit() or not fields[5].isdigit():
                fail(f"{path}: cannot read the pad line '{line.strip()}'")
            view["pads"].append(fields)
        else:
            fail(f"{path}: cannot read the line '{line.strip()}'")
    verdict = re.search(r"^reset-sim: .*$", text, re.M)
    if not views or not verdict or not all(view["pads"] for view in views):
        fail(f"{path}: no pad table or no verdict line")
    return views, verdict.group(0)


def read_sfd_latency(path):
    text = read_text(path, "check report")
    limit = re.search(r"the limit is (\d+) cycles", text)
    verdict = re.search(r"^sfd-latency: .*$", text, re.M)
    ports, in_table = [], False
    for line in text.splitlines():
        if line.startswith("port "):
            in_table = True
            continue
        if in_table and not line.strip():
            break
        if in_table:
            fields = line.split()
            if len(fields) < 7 or not all(field.lstrip("-").isdigit() for field in fields[1:5]):
                fail(f"{path}: cannot read the port line '{line.strip()}'")
            ports.append(fields[:5] + [fields[6]])
    if not limit or not verdict or not ports:
        fail(f"{path}: no limit, port table or verdict line")
    return ports, limit.group(1), verdict.group(0)


def read_mbist(path):
    text = read_text(path, "check report")
    verdict = re.search(r"^mbist-sim: .*$", text, re.M)
    if not verdict:
        fail(f"{path}: no verdict line")
    return text.rstrip().splitlines(), verdict.group(0)


READERS = {"scan_shift": read_scan_shift, "mbist": read_mbist, "reset": read_reset, "sfd_latency": read_sfd_latency,
           "clock_tree": read_clock_tree, "ir_mbist": read_ir_mbist, "drc_windows": read_drc_windows}


def missing_line(name):
    return [f"{literal(name + '.rpt')} is missing, so this result is not summarized.", ""]


def checks_section(report, signoff, reports):
    lines = heading("Test results", "-")
    lines += bench_section(report, signoff) + coverage_section(report, signoff) + mutants_section(report, signoff)

    lines += heading("Scan shift", "~")
    if reports["scan_shift"] is None:
        lines += missing_line("scan_shift")
    else:
        chains, shift, netlist, verdict = reports["scan_shift"]
        where = f" on {literal(netlist)}" if netlist else ""
        if shift:
            lines += [f"{shift[0]} shift cycles at {shift[1]} ns ({1000 / float(shift[1]):.0f} MHz){where}.", ""]
        else:
            lines += [f"Shifted{where}, at a period the report does not give.", ""]
        lines += table(["chain", "scan in", "scan out", "length", "lockups", "compared", "wrong"],
                       [[chain[0], literal(chain[1]), literal(chain[2])] + chain[3:] for chain in chains])
        lines += code_block(verdict)

    lines += heading("MBIST", "~")
    bench_mbist = next((item for item in check(report, "bench")["items"] if item["name"] == "run/test=mbist"), None)
    if bench_mbist:
        lines += [f"The bench's MBIST run on the RTL: {bench_mbist['status']}.", ""]
    if reports["mbist"] is None:
        lines += missing_line("mbist")
    else:
        body, verdict = reports["mbist"]
        shown = body[:24] + ([f"({len(body) - 24} more lines)"] if len(body) > 24 else [])
        lines += code_block(shown if verdict in shown else shown + [verdict])

    lines += heading("Four-state reset", "~")
    if reports["reset"] is None:
        lines += missing_line("reset")
    else:
        views, verdict = reports["reset"]
        rows = []
        for view in views:
            known = max(int(pad[3]) for pad in view["pads"])
            unknown = sum(int(pad[5]) for pad in view["pads"])
            rows.append([view["name"], view["low"], view["checked"], len(view["pads"]), known, unknown])
        lines += table(["view", "reset low (ns)", "checked from (ns)", "pads", "all known at (ns)", "unknown after check"], rows)
        lines += code_block([verdict])

    lines += heading("SFD to timestamp latency", "~")
    if reports["sfd_latency"] is None:
        lines += missing_line("sfd_latency")
    else:
        ports, limit, verdict = reports["sfd_latency"]
        lines += [f"Latency in REF_CLK cycles from the edge that samples the last SFD dibit, against a limit of {limit}.", ""]
        lines += table(["port", "frames", "latency", "from launch", "stamp offset", "phase bins"], ports)
        lines += code_block([verdict])

    return lines


def summary_lines(report, run, commit, missing):
    checks = report["checks"]
    statuses = Counter(entry["status"] for entry in checks.values())
    other = sorted(name for name, entry in checks.items() if entry["status"] not in ("pass", "n/a"))
    lines = [f"Run {run} at commit {commit}.", ""]
    text = (f"Sign-off {report['version']} gave {report['name']} the verdict {report['verdict']}: "
            f"{statuses['pass']} of {len(checks)} checks passed and {statuses['n/a']} did not apply.")
    if other:
        text += " Not passed: " + ", ".join(f"{name} ({checks[name]['status']})" for name in other) + "."
    if report.get("not_run"):
        text += f" Not run: {', '.join(map(str, report['not_run']))}."
    lines += [text, ""]
    if missing:
        lines += [f"Missing check reports: {', '.join(literal(name) for name in missing)}.", ""]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", default="build/signoff/awaji_chip", help="finished sign-off folder")
    parser.add_argument("--checks", default="build/checks", help="folder of the project's check reports")
    parser.add_argument("--run", required=True, help="run number of the record")
    parser.add_argument("--commit", required=True, help="commit the run was made from")
    parser.add_argument("--out", default="runs/final_reports.rst")
    arguments = parser.parse_args()
    signoff, checks = Path(arguments.signoff), Path(arguments.checks)

    try:
        if not re.match(r"^[1-9]\d*$", arguments.run):
            fail(f"--run {arguments.run} is not a run number")
        if not re.match(r"^[0-9a-f]{7,40}$", arguments.commit):
            fail(f"--commit {arguments.commit} is not a commit hash")
        try:
            report = json.loads(read_text(signoff / "report.json", "sign-off report"))
        except json.JSONDecodeError as error:
            fail(f"{signoff / 'report.json'}: {error}")
        for section in ("figures", "checks"):
            if not isinstance(report.get(section), dict):
                fail(f"report.json has no '{section}' section")
        for key in ("version", "name", "verdict"):
            if key not in report:
                fail(f"report.json has no '{key}'")
        for name in ("slack", "clocks", "ir", "bench", "coverage", "mutants"):
            check(report, name)

        reports, missing = {}, []
        for name in CHECK_REPORTS:
            path = checks / f"{name}.rpt"
            reports[name] = READERS[name](path) if path.exists() else None
            if reports[name] is None:
                missing.append(f"{name}.rpt")

        timing, setters = timing_section(report, signoff, arguments.run, arguments.commit)
        lines = [f".. Generated by scripts/run_excerpts.py from {signoff} and {checks}; do not edit.", ""]
        lines += heading("Final sign-off reports", "=")
        lines += summary_lines(report, arguments.run, arguments.commit, missing)
        lines += timing + clocks_section(report, reports) + ir_section(report, signoff, reports)
        lines += drc_section(report, reports) + checks_section(report, signoff, reports)
    except (Unreadable, OSError, KeyError, TypeError, ValueError) as error:
        print(f"run_excerpts: FAIL ({error if isinstance(error, Unreadable) else repr(error)})", file=sys.stderr)
        return 1

    while lines and not lines[-1]:
        lines.pop()
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")

    for name in missing:
        print(f"missing check report: {checks / name}")
    print(f"wrote {out}, {len(lines)} lines")
    for mode, corner, (slack, role, start, end, end_pin, _) in setters:
        print(f"worst setup slack {slack:.4f} ns ({role}): {start} to {end_pin}, mode {mode}, corner {corner}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
