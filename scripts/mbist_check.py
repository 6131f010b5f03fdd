#!/usr/bin/env python3
"""MBIST report from a clean and a planted-fault netlist run of tb/mbist_netlist_tb.sv."""

import argparse
import re
import sys
from pathlib import Path

# MBIST index: instance, words and group, as in the interface description, section Memory test
MACROS = [
    ("u_core.g_jitter_bank[0].u_ram", 512, 0),
    ("u_core.g_jitter_bank[1].u_ram", 512, 0),
    ("u_core.g_jitter_bank[2].u_ram", 512, 0),
    ("u_core.g_jitter_bank[3].u_ram", 512, 1),
    ("u_core.g_tx_bank[0].u_ram", 512, 1),
    ("u_core.g_tx_bank[1].u_ram", 512, 1),
    ("u_core.g_tx_bank[2].u_ram", 512, 2),
    ("u_core.g_tx_bank[3].u_ram", 512, 2),
    ("u_core.u_template_ram", 256, 2),
    ("u_core.g_port[0].u_fifo_ram", 512, 3),
    ("u_core.g_port[1].u_fifo_ram", 512, 3),
]

# March C- reads and writes every word five times each
MARCH_PASSES = 5


def group_mask(group):
    return sum(1 << index for index, (_, _, macro_group) in enumerate(MACROS) if macro_group == group)


def bits(text):
    return int(text, 2)


def read_run(path):
    run = {"path": str(path), "windows": [], "macros": {}, "problems": []}
    if not path.is_file():
        run["problems"].append(f"no log {path}")
        return run
    patterns = {
        "fault": r"^fault macro (\d+) bit (\d+) value (\d+)",
        "pins_before": r"^pins before status\[2\] (\S) status\[3\] (\S)",
        "register_before": r"^register before ([01xz]{16})$",
        "start": r"^start group (\d+) cycle (\d+) capture ([01xz]{16})$",
        "window": r"^window (\d+) enables ([01xz]{11}) from (\d+) cycles (\d+)$",
        "polls": r"^polls (\d+) ignored (\d+) busy seen (\S)",
        "timeout": r"^timeout after (\d+) cycles",
        "register_after": r"^register after ([01xz]{16}) ",
        "pins_after": r"^pins after status\[2\] (\S) status\[3\] (\S)",
        "run_cycles": r"^run cycles (\d+) ",
        "unknown": r"^unknown enable cycles (\d+)$",
        "macro": r"^macro (\d+) fail (\S) enabled (\d+) reads (\d+) writes (\d+)$",
        "end": r"^end$",
        "wall": r"^wall (\d+) s$",
    }
    for line in path.read_text(errors="replace").splitlines():
        for key, pattern in patterns.items():
            match = re.match(pattern, line.strip())
            if not match:
                continue
            if key == "window":
                run["windows"].append((match.group(2), int(match.group(4))))
            elif key == "macro":
                run["macros"][int(match.group(1))] = {
                    "fail": match.group(2),
                    "enabled": int(match.group(3)),
                    "reads": int(match.group(4)),
                    "writes": int(match.group(5)),
                }
            else:
                run[key] = match.groups()
            break
    return run


# Everything but the fail bits, which the caller judges
def check_run(run, name):
    problems = run["problems"]
    if problems:
        return problems
    if "end" not in run:
        problems.append(f"the {name} run ended early")
    for key in ("pins_before", "register_before", "start", "polls", "register_after", "pins_after", "unknown"):
        if key not in run:
            problems.append(f"the {name} run printed no '{key.replace('_', ' ')}' line")
    if problems:
        return problems

    if run["pins_before"] != ("0", "0"):
        problems.append(f"{name}: status[3:2] {run['pins_before'][1]}{run['pins_before'][0]} after reset, not 00")
    before = run["register_before"][0]
    if before != "0" * 15 + "1":
        problems.append(f"{name}: MBIST register {before} after reset, not ready with nothing done")
    group = int(run["start"][0])
    if run["start"][2][-1] != "1":
        problems.append(f"{name}: the start scan captured {run['start'][2]}, so it was ignored")
    if "timeout" in run:
        problems.append(f"{name}: done not seen within {run['timeout'][0]} cycles")
    if run["polls"][2] != "1":
        problems.append(f"{name}: no poll saw busy")

    after = run["register_after"][0]
    if "x" in after or "z" in after:
        problems.append(f"{name}: MBIST register {after} holds unknown bits")
    elif after[-1] != "1" or after[-2] != "1" or after[-3] != "0" or after[-5:-3] != "00":
        problems.append(f"{name}: MBIST register {after} is not ready, done and idle")
    done_pin, failed_pin = run["pins_after"]
    if done_pin != "1":
        problems.append(f"{name}: status[2] is {done_pin} after the run")
    if "x" not in after and failed_pin != ("1" if "1" in after[:11] else "0"):
        problems.append(f"{name}: status[3] is {failed_pin} with fail bits {after[:11]}")
    if "run_cycles" not in run:
        problems.append(f"{name}: status[2] never rose")
    if int(run["unknown"][0]) != 0:
        problems.append(f"{name}: the BIST pins were unknown in {run['unknown'][0]} cycles")

    # Groups in order, each macro enabled in its own group's window and marched over every word
    groups = [0, 1, 2, 3] if group == 4 else [group]
    expected = [format(group_mask(number), "011b") for number in groups]
    seen = [enables for enables, _ in run["windows"]]
    if seen != expected:
        problems.append(f"{name}: BIST enable windows {', '.join(seen) or 'none'}, expected {', '.join(expected)}")
    window_cycles = {enables: cycles for enables, cycles in run["windows"]}
    for index, (instance, words, macro_group) in enumerate(MACROS):
        result = run["macros"].get(index)
        if result is None:
            problems.append(f"{name}: no line for macro {index}")
            continue
        tested = macro_group in groups
        wanted = MARCH_PASSES * words if tested else 0
        if result["reads"] != wanted or result["writes"] != wanted:
            problems.append(f"{name}: macro {index} ({instance}) saw {result['reads']} reads and "
                            f"{result['writes']} writes, not {wanted} each")
        wanted_cycles = window_cycles.get(format(group_mask(macro_group), "011b"), 0) if tested else 0
        if result["enabled"] != wanted_cycles:
            problems.append(f"{name}: macro {index} ({instance}) enabled for {result['enabled']} cycles, its "
                            f"group's window {wanted_cycles}")
    return problems


def fail_bits(run):
    after = run.get("register_after", ("",))[0]
    if len(after) != 16:
        return None
    return {index: after[10 - index] for index in range(len(MACROS))}


def table(run, groups):
    fails = fail_bits(run) or {}
    planted = int(run["fault"][0]) if "fault" in run else None
    lines = [f"{'index':>5}  {'macro':<32} {'words':>5} {'group':>5} {'cycles':>7} {'reads':>6} {'writes':>6} "
             f"{'fail':>4}  result"]
    for index, (instance, words, macro_group) in enumerate(MACROS):
        result = run["macros"].get(index, {})
        bit = fails.get(index, "-")
        if macro_group not in groups:
            verdict = "not run"
        elif bit == "0":
            verdict = "PASS"
        else:
            verdict = "FAIL (planted)" if index == planted else "FAIL"
        lines.append(f"{index:>5}  {instance:<32} {words:>5} {macro_group:>5} {result.get('enabled', '-'):>7} "
                     f"{result.get('reads', '-'):>6} {result.get('writes', '-'):>6} {bit:>4}  {verdict}")
    return lines


def summary(run, period_ns):
    cycles = int(run["run_cycles"][0]) if "run_cycles" in run else None
    text = "run " + (f"{cycles} cycles ({cycles * period_ns / 1e6:.3f} ms) from the start scan to status[2]"
                     if cycles else "without status[2]")
    if "polls" in run:
        text += f", {run['polls'][0]} polls ({run['polls'][1]} ignored)"
    if "pins_after" in run:
        text += f", status[2] {run['pins_after'][0]} status[3] {run['pins_after'][1]}"
    if "wall" in run:
        text += f", wall time {run['wall'][0]} s"
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clean", required=True)
    parser.add_argument("--planted", required=True)
    parser.add_argument("--netlist", default="the netlist")
    parser.add_argument("--period", type=float, required=True, help="core_clk period in ns")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    clean = read_run(Path(arguments.clean))
    planted = read_run(Path(arguments.planted))
    faults = check_run(clean, "clean") + check_run(planted, "planted")

    # The clean run passes every macro that it tested
    group = int(clean["start"][0]) if "start" in clean else 4
    groups = [0, 1, 2, 3] if group == 4 else [group]
    clean_fails = fail_bits(clean)
    if clean_fails is not None:
        failing = [index for index, bit in clean_fails.items() if bit != "0"]
        if failing:
            faults.append(f"clean: macros {', '.join(map(str, failing))} fail")

    # The planted run flags exactly the planted macro
    fault_text = "no fault planted"
    if "fault" not in planted:
        faults.append("planted: the log names no planted fault")
    else:
        macro, bit, value = (int(field) for field in planted["fault"])
        fault_text = f"read data bit {bit} of macro {macro} ({MACROS[macro][0]}) held at {value}"
        planted_group = int(planted["start"][0]) if "start" in planted else 4
        if planted_group != 4 and MACROS[macro][2] != planted_group:
            faults.append(f"planted: macro {macro} is not in group {planted_group}")
        planted_fails = fail_bits(planted)
        if planted_fails is not None:
            failing = [index for index, value_bit in planted_fails.items() if value_bit != "0"]
            if failing != [macro]:
                faults.append(f"planted: macros {', '.join(map(str, failing)) or 'none'} fail, expected {macro} alone")
    if "fault" in clean:
        faults.append("clean: the log names a planted fault")
    if "start" in planted and int(planted["start"][0]) != group:
        faults.append(f"planted: group {planted['start'][0]}, the clean run's {group}")

    lines = [f"MBIST on {arguments.netlist}, group {group}" + (" (groups 0 to 3 in turn)" if group == 4 else ""), ""]
    lines.append("Clean run")
    lines += table(clean, groups)
    lines.append(summary(clean, arguments.period) if "start" in clean else "no run")
    lines.append("")
    lines.append(f"Planted run, {fault_text}")
    lines += table(planted, groups)
    lines.append(summary(planted, arguments.period) if "start" in planted else "no run")
    lines.append("")
    lines.append("Cycles are those with the macro's BIST enable high. Reads and writes are counted at the macro's BIST "
                 "pins, and fail is the macro's bit of the MBIST register read through the TAP after done.")
    lines += faults
    if not faults:
        verdict = "PASS"
    elif len(faults) == 1:
        verdict = f"FAIL ({faults[0]})"
    else:
        verdict = f"FAIL ({faults[0]}, and {len(faults) - 1} more)"
    lines.append(f"mbist-sim: {verdict}")
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
