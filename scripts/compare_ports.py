"""Flow and sign-off slack at every output port, which must agree within 2% of the period of the port's clock.

usage: compare_ports.py --signoff DIR [--layout DEF] [--report FILE] FLOW.tsv [FLOW.tsv ...]

Each FLOW.tsv comes from scripts/compare_ports.tcl for one mode. DIR is sign-off's folder for the design, and
--layout names the DEF that its reports must be of.
"""

import argparse
import hashlib
import json
import sys
from pathlib import Path

TOLERANCE = 0.02
ROLES = {"output setup": "setup", "output hold": "hold"}


def read_flow(paths):
    figures = {}
    for path in paths:
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            fields = line.split("\t")
            if len(fields) != 7:
                sys.exit(f"{path}:{number}: cannot read '{line}'")
            mode, corner, check, port, clock, period, slack = fields
            figures[mode, corner, check, port] = (clock, float(period), float(slack))
    if not figures:
        sys.exit("no port slacks in " + " ".join(paths))
    return figures


def signoff_corner(folder, corner):
    names = [path for path in sorted(folder.glob(corner + "_*")) if path.is_dir()]
    if len(names) != 1:
        sys.exit(f"{folder}: expected one {corner} corner, found {len(names)}")
    return names[0]


def read_signoff(path, corner):
    """Worst slack of each output port, by check, and the period of each clock."""
    slacks, periods, ended = {}, {}, False
    with open(path) as facts:
        for line in facts:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[2] in ROLES and fields[3] == "1":
                key = (corner, ROLES[fields[2]], fields[5])
                slacks[key] = min(slacks.get(key, float("inf")), float(fields[4]))
            elif fields[0] == "clock":
                periods[fields[1]] = float(fields[2])
            elif fields[0] == "end":
                ended = True
    if not ended:
        sys.exit(f"{path}: ends early")
    return slacks, periods


def check_layout(folder, layout):
    digest = hashlib.sha256(layout.read_bytes()).hexdigest()
    record = folder / "report.json"
    if not record.is_file():
        sys.exit(f"no {record}")
    if digest not in json.loads(record.read_text()).get("inputs", {}).values():
        sys.exit(f"sign-off's reports in {folder} are not of {layout}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--signoff", required=True, type=Path)
    parser.add_argument("--layout", type=Path)
    parser.add_argument("--report", type=Path)
    parser.add_argument("flow", nargs="+")
    arguments = parser.parse_args()
    if arguments.layout:
        check_layout(arguments.signoff, arguments.layout)

    flow = read_flow(arguments.flow)
    lines = [f"{'mode':6} {'corner':6} {'check':5} {'port':14} {'clock':9} {'flow':>9} {'signoff':>9} {'diff':>7} "
             f"{'limit':>6}  result"]
    passed = failed = 0
    for mode in sorted({key[0] for key in flow}):
        timing = arguments.signoff / "timing" / mode
        for corner in ("slow", "fast"):
            facts = signoff_corner(timing, corner) / "sta.tsv"
            if not facts.is_file():
                sys.exit(f"no sign-off timing at {facts}")
            signoff, periods = read_signoff(facts, corner)
            ours = {key[1:]: value for key, value in flow.items() if key[0] == mode and key[1] == corner}
            for key in sorted(set(ours) | set(signoff), key=lambda key: (key[1], key[2])):
                _, check, port = key
                if key not in ours or key not in signoff:
                    side = "the flow" if key not in ours else "sign-off"
                    lines.append(f"{mode:6} {corner:6} {check:5} {port:14} not timed by {side}  FAIL")
                    failed += 1
                    continue
                clock, period, slack = ours[key]
                limit = TOLERANCE * period
                difference = slack - signoff[key]
                good = abs(difference) <= limit
                if clock in periods and abs(periods[clock] - period) > 1e-4:
                    good = False
                    clock += "?"
                lines.append(f"{mode:6} {corner:6} {check:5} {port:14} {clock:9} {slack:9.3f} {signoff[key]:9.3f} "
                             f"{difference:+7.3f} {limit:6.3f}  {'pass' if good else 'FAIL'}")
                passed += good
                failed += not good

    lines.append(f"{passed} passed, {failed} failed")
    lines.append("port-check: PASS" if passed and not failed else
                 f"port-check: FAIL ({failed} of {passed + failed} port figures outside 2% of the period)")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.report:
        arguments.report.write_text(text)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
