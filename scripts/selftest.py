#!/usr/bin/env python3
"""Runs the project's checks on the bad inputs that tests/cases builds, each of which must fail."""

import argparse
import filecmp
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
ORDER = ["floorplan-check", "finish-check", "drc-windows", "clock-check", "scan-sim", "reset-sim", "sfd-latency"]
TIMEOUT_S = 900

# The real input that each check's recipes edit, and the other real inputs that it reads as they are
EDITED = {
    "floorplan-check": ("flow", "7_place.def"),
    "finish-check": ("flow", "11_finish.def"),
    "drc-windows": ("flow", "final.gds"),
    "scan-sim": ("check", "scan/observed.txt"),
    "reset-sim": ("check", "reset_netlist.log"),
    "sfd-latency": ("check", "sfd_latency.log"),
}
READ = {
    "clock-check": [("flow", "final.odb"), ("flow", "11_finish.spef")],
    "scan-sim": [("check", "scan/patterns.txt"), ("flow", "scan_chains.rpt")],
    "reset-sim": [("check", "reset_rtl.log")],
}


class CaseError(Exception):
    pass


def expected_message(recipe):
    lines = recipe.read_text().splitlines()
    match = re.match(r"#.*\"(.+)\"\s*$", lines[0]) if lines else None
    if not match:
        raise CaseError("the first line names no expected message")
    return match.group(1)


def real_path(settings, folder, name):
    path = Path(settings.flow_dir if folder == "flow" else settings.check_dir) / name
    if not path.is_file() or path.stat().st_size == 0:
        raise CaseError(f"no real input {path}")
    return path


def fresh_folder(path):
    if path.exists():
        shutil.rmtree(path)
    path.mkdir(parents=True)
    return path


def hold_to_two_cores():
    allowed = sorted(os.sched_getaffinity(0))
    os.sched_setaffinity(0, allowed[:2])


# The layout script asks for eight threads, so every command is held to two cores
def run(command, log, work_dir=ROOT, environment=None):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, cwd=work_dir, env={**os.environ, **(environment or {})}, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=TIMEOUT_S, preexec_fn=hold_to_two_cores)
    except subprocess.TimeoutExpired:
        raise CaseError(f"{command[0]} ran past {TIMEOUT_S} s, see {log}")
    except OSError as error:
        raise CaseError(f"{command[0]} did not start: {error}")
    return result.returncode, Path(log).read_text(errors="replace")


def build_bad_input(recipe, source, bad):
    if recipe.suffix == ".sed":
        with open(bad, "w") as output:
            result = subprocess.run(["sed", "-f", str(recipe), str(source)], stdout=output, stderr=subprocess.PIPE,
                                    text=True)
    elif recipe.suffix == ".py":
        result = subprocess.run([sys.executable, str(recipe), str(source), str(bad)], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True)
    else:
        raise CaseError(f"no rule for a {recipe.suffix} recipe on {source.name}")
    if result.returncode != 0:
        raise CaseError(f"the recipe stopped: {(result.stderr or result.stdout or '').strip()[-200:]}")
    if not bad.is_file() or filecmp.cmp(source, bad, shallow=False):
        raise CaseError(f"the recipe changed nothing in {source}")


# Chains and patterns from the real netlist, prepared once by the current script. The real run's observed
# output fits them only when the patterns came out the same.
prepared = {}


def prepared_scan(settings):
    if "folder" not in prepared:
        folder = fresh_folder(Path(settings.out) / "scan-sim" / "prepared")
        netlist = Path(settings.netlist)
        if not netlist.is_file():
            raise CaseError(f"no real input {netlist}")
        command = ["python3", "scripts/scan_shift.py", "prepare", str(netlist), *settings.liberty, "--out", str(folder),
                   "--flow-report", str(real_path(settings, "flow", "scan_chains.rpt"))]
        status, text = run(command, folder / "prepare.log")
        if status != 0:
            raise CaseError(f"the chains could not be traced, see {folder / 'prepare.log'}")
        if not filecmp.cmp(folder / "patterns.txt", real_path(settings, "check", "scan/patterns.txt"), shallow=False):
            raise CaseError("the patterns traced now differ from the real run's, so its output can't be compared")
        prepared["folder"] = folder
    return prepared["folder"]


# The layout script reads build/flow and writes its scaled parasitics there, relative to where it runs. It
# therefore runs in a folder of its own whose build/flow links to the real database and SPEF, and the
# scaled copies are written beside those links, never into the real folder. A database edit is sourced by
# the check right after it reads the database, and nothing is written back.
def clock_command(settings, run_dir, extra_constraints, edit=None):
    if not settings.layout_script:
        raise CaseError("no command for the layout script")
    flow_dir = run_dir / "run" / "build" / "flow"
    flow_dir.mkdir(parents=True)
    for folder in ("flow", "scripts", "constraints"):
        (run_dir / "run" / folder).symlink_to(ROOT / folder)
    for name in ("final.odb", "11_finish.spef"):
        (flow_dir / name).symlink_to(real_path(settings, "flow", name).resolve())
    constraints = " ".join(["constraints/func.sdc", *map(str, extra_constraints)])
    # The SRAM clock lead fails only for the 125 MHz grade, so the cases run at that grade's constraints
    # whatever layout they edit
    environment = {"CHECK_MODE": "func", "CHECK_SDC": constraints, "CHECK_REPORT": str(run_dir / "clock_func.rpt"),
                   "CORE_GRADE": "125"}
    if edit:
        environment["CHECK_EDIT"] = str(edit)
    return shlex.split(settings.layout_script) + ["scripts/clock_check.tcl"], environment, run_dir / "run"


# One check as the Makefile runs it, on an input in run_dir or on the real one
def run_check(check, settings, run_dir, checked, extra_constraints=()):
    environment = {}
    work_dir = ROOT
    if check == "floorplan-check":
        command = ["python3", "scripts/check_floorplan.py", str(checked), "flow/settings.tcl", *settings.floorplan_lefs]
    elif check == "finish-check":
        in_use = Path(settings.flow_dir) / "spares_in_use.txt"
        command = ["python3", "scripts/check_finish.py", str(checked), str(run_dir / "finish_check.rpt"),
                   *(["--in-use", str(in_use)] if in_use.is_file() else []), *settings.finish_lefs]
    elif check == "drc-windows":
        command = ["python3", "scripts/drc_windows.py", str(checked), str(run_dir / "windows"),
                   str(run_dir / "drc_windows.rpt")]
    elif check == "scan-sim":
        for name in ("chains.json", "patterns.txt"):
            shutil.copyfile(prepared_scan(settings) / name, run_dir / name)
        if checked != run_dir / "observed.txt":
            shutil.copyfile(checked, run_dir / "observed.txt")
        command = ["python3", "scripts/scan_shift.py", "compare", "--out", str(run_dir),
                   "--report", str(run_dir / "scan_shift.rpt")]
    elif check == "reset-sim":
        rtl_log = real_path(settings, "check", "reset_rtl.log")
        command = ["python3", "scripts/reset_check.py", "--log", f"rtl={rtl_log}", "--log", f"netlist={checked}",
                   "--report", str(run_dir / "reset.rpt")]
    elif check == "sfd-latency":
        command = ["python3", "scripts/sfd_latency.py", str(checked), "--report", str(run_dir / "sfd_latency.rpt")]
    elif check == "clock-check":
        command, environment, work_dir = clock_command(settings, run_dir, extra_constraints, checked)
    else:
        raise CaseError(f"no rule for the check {check}")
    return run(command, run_dir / "check.log", work_dir, environment)


# Each check once on its real inputs, so that a case passes only on a message that its own edit brought
real_outputs = {}


def real_output(check, settings):
    if check not in real_outputs:
        run_dir = fresh_folder(Path(settings.out) / check / "real_input")
        source = real_path(settings, *EDITED[check]) if check in EDITED else None
        real_outputs[check] = run_check(check, settings, run_dir, source)[1]
    return real_outputs[check]


def run_case(check, recipe, settings):
    expected = expected_message(recipe)
    run_dir = fresh_folder(Path(settings.out) / check / recipe.stem)
    for folder, name in READ.get(check, []):
        real_path(settings, folder, name)

    # The bad input
    bad = None
    extra_constraints = []
    if check in EDITED:
        source = real_path(settings, *EDITED[check])
        bad = run_dir / Path(EDITED[check][1]).name
        build_bad_input(recipe, source, bad)
    elif check == "clock-check" and recipe.suffix == ".sdc":
        extra_constraints.append(run_dir / recipe.name)
        shutil.copyfile(recipe, extra_constraints[0])
    elif check == "clock-check" and recipe.suffix == ".tcl":
        bad = run_dir / recipe.name
        shutil.copyfile(recipe, bad)
    else:
        raise CaseError(f"no rule for a {recipe.suffix} case of {check}")

    status, text = run_check(check, settings, run_dir, bad, extra_constraints)
    log = run_dir / "check.log"
    if status == 0:
        raise CaseError(f"the check passed, see {log}")
    if expected not in text:
        last = text.strip().splitlines()[-1] if text.strip() else "no output"
        raise CaseError(f"exit {status} without \"{expected}\", last line \"{last[:160]}\"")
    if expected in real_output(check, settings):
        raise CaseError(f"the real input prints \"{expected}\" as well, see {Path(settings.out) / check}/real_input")
    return expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("checks", nargs="*", help="checks whose cases run, all by default")
    parser.add_argument("--flow-dir", required=True)
    parser.add_argument("--check-dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--floorplan-lefs", type=str.split, default=[])
    parser.add_argument("--finish-lefs", type=str.split, default=[])
    parser.add_argument("--netlist", default="", help="the final netlist that scan-sim traces")
    parser.add_argument("--liberty", type=str.split, default=[])
    parser.add_argument("--layout-script", default="")
    settings = parser.parse_args()
    for name in ("flow_dir", "check_dir", "out"):
        setattr(settings, name, os.path.abspath(getattr(settings, name)))

    # Cases by check, in the order of make checks
    folders = [path.name for path in CASES.iterdir() if path.is_dir()] if CASES.is_dir() else []
    rank = {name: index for index, name in enumerate(ORDER)}
    checks = settings.checks or sorted(folders, key=lambda name: (rank.get(name, len(ORDER)), name))
    cases = []
    empty = []
    for check in checks:
        recipes = sorted(path for path in (CASES / check).glob("*") if path.is_file())
        if not recipes:
            empty.append(check)
            print(f"selftest {check}: FAIL (no cases in {CASES / check})")
        cases += [(check, recipe) for recipe in recipes]

    passed = 0
    for check, recipe in cases:
        try:
            message = run_case(check, recipe, settings)
        except (CaseError, OSError) as error:
            print(f"selftest {check}/{recipe.stem}: FAIL ({error})", flush=True)
            continue
        passed += 1
        print(f"selftest {check}/{recipe.stem}: PASS (failed as expected: {message})", flush=True)

    print(f"selftest: {passed} of {len(cases)} cases failed as expected")
    return 0 if cases and not empty and passed == len(cases) else 1


if __name__ == "__main__":
    sys.exit(main())
