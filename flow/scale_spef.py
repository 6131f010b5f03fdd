"""Writes copies of a SPEF file with every capacitance scaled, one for each corner.

usage: scale_spef.py INPUT.spef FACTOR OUTPUT.spef [FACTOR OUTPUT.spef ...]
"""

import sys


def scaled(value, factor):
    return f"{float(value) * factor:.6g}"


def main():
    if len(sys.argv) < 4 or len(sys.argv) % 2:
        sys.exit(__doc__)
    source = sys.argv[1]
    targets = [(float(sys.argv[index]), sys.argv[index + 1]) for index in range(2, len(sys.argv), 2)]
    outputs = [(factor, open(path, "w")) for factor, path in targets]

    section = None
    nets = 0
    with open(source) as spef:
        for line in spef:
            fields = line.split()
            if fields and fields[0].startswith("*"):
                keyword = fields[0]
                if keyword == "*D_NET":
                    nets += 1
                    for factor, output in outputs:
                        output.write(f"*D_NET {fields[1]} {scaled(fields[2], factor)}\n")
                    section = None
                    continue
                if keyword in ("*CAP", "*RES", "*CONN", "*END", "*INDUCT"):
                    section = keyword
            elif section == "*CAP" and len(fields) in (3, 4):
                for factor, output in outputs:
                    output.write(" ".join(fields[:-1] + [scaled(fields[-1], factor)]) + "\n")
                continue
            for factor, output in outputs:
                output.write(line)

    for factor, output in outputs:
        output.close()
    if nets == 0:
        sys.exit(f"no nets in {source}")
    print(f"scaled {nets} nets of {source}: " + ", ".join(f"{path} x{factor}" for factor, path in targets))


if __name__ == "__main__":
    main()
