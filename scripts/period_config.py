#!/usr/bin/env python3
"""Copy of design.json and its sign-off configuration with another core_clk period, for the bench alone."""

import argparse
import json
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    config = Path(arguments.config).read_text()
    match = re.search(r'^design = "([^"]+)"$', config, re.MULTILINE)
    if not match:
        sys.exit(f"period-config: FAIL (no design line in {arguments.config})")

    # The core clock is the first clock, whose period the bench gets as +period_ns
    design = json.loads(Path(match.group(1)).read_text())
    clocks = design["clocks"]
    if not clocks or clocks[0]["port"] != "core_clk":
        sys.exit("period-config: FAIL (core_clk is not the first clock of the design)")
    clocks[0]["period_ns"] = arguments.period
    clocks[0]["target_ns"] = arguments.period
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")

    copy = config[:match.start()] + f'design = "{out / "design.json"}"' + config[match.end():]
    (out / Path(arguments.config).name).write_text(copy)
    print(f"period-config: core_clk {arguments.period} ns in {out}")


if __name__ == "__main__":
    main()
