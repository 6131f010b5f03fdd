#!/usr/bin/env python3
"""SFD-to-timestamp latency check on the log of tb/sfd_latency_tb.sv."""

import argparse
import re
import sys
from pathlib import Path

PORTS = ("A", "B")

FRAME = re.compile(r"frame port=([AB]) index=(\d+) launch=(\d+) sample=(\d+) capture=(\d+) cycles=(-?\d+) "
                   r"count=(\d+) stamp=(\d+) phase_ps=(\d+) drive_ps=(\d+)")
CONFIG = re.compile(r"config port_enable=(\S+)")
CLOCKS = re.compile(r"clocks core_period_ps=(\d+) ref_period_ps=(\d+)")
SENT = re.compile(r"sent port=([AB]) frames=(\d+) stamped=(\d+)")
ERROR = re.compile(r"error port=(\S+) (.+)")
END = re.compile(r"end time_ns=(\d+)")


def read_log(path):
    frames = {port: [] for port in PORTS}
    sent = {}
    errors = []
    unparsed = []
    config = None
    clocks = None
    end = None
    for number, line in enumerate(Path(path).read_text(errors="replace").splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        if match := FRAME.fullmatch(line):
            port = match.group(1)
            index, launch, sample, capture, cycles, count, stamp, phase, drive = map(int, match.groups()[1:])
            frames[port].append(dict(index=index, launch=launch, sample=sample, capture=capture, cycles=cycles,
                                     count=count, stamp=stamp, phase=phase, drive=drive))
        elif match := CONFIG.fullmatch(line):
            config = match.group(1)
        elif match := CLOCKS.fullmatch(line):
            clocks = tuple(map(int, match.groups()))
        elif match := SENT.fullmatch(line):
            sent[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        elif match := ERROR.fullmatch(line):
            errors.append(f"port {match.group(1)}: {match.group(2)}")
        elif match := END.fullmatch(line):
            end = int(match.group(1))
        else:
            unparsed.append(f"line {number}: {line[:100]}")
    return frames, sent, errors, unparsed, config, clocks, end


def signed_offset(stamp, count, stamp_bits):
    modulus = 1 << stamp_bits
    difference = (stamp - count) % modulus
    return difference - modulus if difference >= modulus // 2 else difference


def check(arguments):
    faults = []
    if not Path(arguments.log).is_file() or Path(arguments.log).stat().st_size == 0:
        return [f"no simulation log {arguments.log}"], {}, None

    frames, sent, errors, unparsed, config, clocks, end = read_log(arguments.log)
    faults += [f"unparsed {entry}" for entry in unparsed]
    faults += [f"the testbench reported an error on {entry}" for entry in errors]
    if end is None:
        faults.append("the log has no end line, so the simulation did not finish")
    if config != "11":
        faults.append(f"the ports were not enabled (port_enable {config})")
    if clocks is None:
        return faults + ["the log has no clocks line, so the core period is unknown"], {}, end
    core_period_ps = clocks[0]

    # Faults of single frames go last, after the ones that sum up the run
    frame_faults = []
    summary = {}
    for port in PORTS:
        rows = frames[port]
        if not rows:
            faults.append(f"port {port}: no frames")
            continue
        if len(rows) < arguments.min_frames:
            faults.append(f"port {port}: {len(rows)} frames, fewer than {arguments.min_frames}")
        if port not in sent:
            faults.append(f"port {port}: no count of the frames sent")
        elif sent[port] != (len(rows), len(rows)):
            faults.append(f"port {port}: {sent[port][0]} frames sent and {sent[port][1]} stamped, "
                          f"{len(rows)} frame lines")
        if [row["index"] for row in rows] != list(range(len(rows))):
            faults.append(f"port {port}: frames out of order or missing")

        for row in rows:
            if row["capture"] - row["sample"] != row["cycles"]:
                frame_faults.append(f"port {port} frame {row['index']}: cycles {row['cycles']} do not match "
                                    f"the edges {row['sample']} and {row['capture']}")
            if row["sample"] - row["launch"] != 1:
                frame_faults.append(f"port {port} frame {row['index']}: sampled "
                                    f"{row['sample'] - row['launch']} edges after it was driven, not 1")
            row["offset"] = signed_offset(row["stamp"], row["count"], arguments.stamp_bits)
            if row["offset"] != arguments.offset:
                frame_faults.append(f"port {port} frame {row['index']}: stamp {row['stamp']} against count "
                                    f"{row['count']} at the SFD edge, offset {row['offset']}, "
                                    f"expected {arguments.offset}")

        bins = {min(int(row["phase"] * arguments.phase_bins // core_period_ps), arguments.phase_bins - 1)
                for row in rows}
        if len(bins) < arguments.phase_bins:
            faults.append(f"port {port}: the SFD edges fell in {len(bins)} of {arguments.phase_bins} "
                          f"core clock phase bins")
        summary[port] = dict(
            frames=len(rows),
            latencies=sorted({row["cycles"] for row in rows}),
            offsets=sorted({row["offset"] for row in rows}),
            phase=(min(row["phase"] for row in rows), max(row["phase"] for row in rows)),
            bins=len(bins),
            drive=(min(row["drive"] for row in rows), max(row["drive"] for row in rows)),
        )

    latencies = sorted({latency for entry in summary.values() for latency in entry["latencies"]})
    if len(latencies) > 1:
        faults.append(f"the latency is not constant: {', '.join(map(str, latencies))} cycles")
    if latencies and latencies[-1] > arguments.limit:
        faults.append(f"a latency of {latencies[-1]} cycles, above the limit of {arguments.limit}")
    offsets = sorted({offset for entry in summary.values() for offset in entry["offsets"]})
    if offsets and offsets != [arguments.offset]:
        faults.append(f"stamp offsets of {', '.join(map(str, offsets))} core cycles, expected {arguments.offset}")
    return faults + frame_faults, summary, end


def report(arguments, faults, summary, end):
    lines = [f"SFD to timestamp latency in REF_CLK cycles, from {arguments.log}", ""]
    if end is not None:
        lines.append(f"Simulated to {end} ns. The latency is counted from the REF_CLK edge that samples the last "
                     f"SFD dibit at the pad to the edge that writes the stamp entry, and the limit is "
                     f"{arguments.limit} cycles. Counted from the edge after which the PHY drives that dibit, it "
                     f"is one cycle more. The stamp offset is the stamp minus the core count at the sampling "
                     f"edge, in core cycles.")
        lines.append("")
    lines.append(f"{'port':<5} {'frames':>6} {'latency':>8} {'from launch':>12} {'stamp offset':>13} "
                 f"{'core phase (ps)':>16} {'phase bins':>11} {'drive (ps)':>12}")
    for port, entry in summary.items():
        latency = "/".join(map(str, entry["latencies"]))
        launch = "/".join(str(value + 1) for value in entry["latencies"])
        offset = "/".join(map(str, entry["offsets"]))
        phase = f"{entry['phase'][0]}-{entry['phase'][1]}"
        bins = f"{entry['bins']}/{arguments.phase_bins}"
        drive = f"{entry['drive'][0]}-{entry['drive'][1]}"
        lines.append(f"{port:<5} {entry['frames']:>6} {latency:>8} {launch:>12} {offset:>13} {phase:>16} "
                     f"{bins:>11} {drive:>12}")
    lines.append("")
    shown = faults[:arguments.max_faults]
    lines += shown
    if len(faults) > len(shown):
        lines.append(f"... and {len(faults) - len(shown)} more")
    lines.append(f"sfd-latency: {'FAIL' if faults else 'PASS'}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="the testbench's printed lines")
    parser.add_argument("--report", required=True)
    parser.add_argument("--limit", type=int, default=4, help="REF_CLK cycles")
    parser.add_argument("--min-frames", type=int, default=20, help="per port")
    parser.add_argument("--offset", type=int, default=0,
                        help="stamp minus the core count at the SFD edge, which the PTP slave takes as 0")
    parser.add_argument("--stamp-bits", type=int, default=12)
    parser.add_argument("--phase-bins", type=int, default=8)
    parser.add_argument("--max-faults", type=int, default=20)
    arguments = parser.parse_args()

    faults, summary, end = check(arguments)
    lines = report(arguments, faults, summary, end)
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
