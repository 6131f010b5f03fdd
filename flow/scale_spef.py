"""Writes copies of a SPEF file with every capacitance scaled, one for each corner, less the pad ring's nets.

usage: scale_spef.py INPUT.spef FACTOR OUTPUT.spef [FACTOR OUTPUT.spef ...]
"""

import fnmatch
import sys

# Nets that join only a pad cell, its bond pad and the port are left out, as sign-off's extraction leaves them.
# They have no routed wire, yet the extraction puts 1.62 pF on each, against about 0.12 pF of bond pad metal,
# which the constraints add to the port load.
PAD_RING_CELLS = ("sg13g2_IOPad*", "bondpad_*")


def scaled(value, factor):
    return f"{float(value) * factor:.6g}"


def pad_ring_net(lines):
    cells = []
    for line in lines:
        fields = line.split()
        if fields and fields[0] == "*I":
            if "*D" not in fields[:-1]:
                return False
            cells.append(fields[fields.index("*D") + 1])
    return bool(cells) and all(any(fnmatch.fnmatchcase(cell, pattern) for pattern in PAD_RING_CELLS) for cell in cells)


def write_net(lines, outputs):
    section = None
    for line in lines:
        fields = line.split()
        if fields and fields[0].startswith("*"):
            keyword = fields[0]
            if keyword == "*D_NET":
                for factor, output in outputs:
                    output.write(f"*D_NET {fields[1]} {scaled(fields[2], factor)}\n")
                continue
            if keyword in ("*CAP", "*RES", "*CONN", "*END", "*INDUCT"):
                section = keyword
        elif section == "*CAP" and len(fields) in (3, 4):
            for factor, output in outputs:
                output.write(" ".join(fields[:-1] + [scaled(fields[-1], factor)]) + "\n")
            continue
        for factor, output in outputs:
            output.write(line)


def main():
    if len(sys.argv) < 4 or len(sys.argv) % 2:
        sys.exit(__doc__)
    source = sys.argv[1]
    targets = [(float(sys.argv[index]), sys.argv[index + 1]) for index in range(2, len(sys.argv), 2)]
    outputs = [(factor, open(path, "w")) for factor, path in targets]

    nets = 0
    left_out = []
    net = None
    with open(source) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                net = [line]
                continue
            if net is None:
                for factor, output in outputs:
                    output.write(line)
                continue
            net.append(line)
            if line.startswith("*END"):
                if pad_ring_net(net):
                    left_out.append(net[0].split()[1])
                else:
                    write_net(net, outputs)
                    nets += 1
                net = None
    if net is not None:
        sys.exit(f"{source} ends inside a net")

    for factor, output in outputs:
        output.close()
    if nets == 0:
        sys.exit(f"no nets in {source}")
    print(f"scaled {nets} nets of {source}: " + ", ".join(f"{path} x{factor}" for factor, path in targets)
          + f"; left out {len(left_out)} pad-ring nets")


if __name__ == "__main__":
    main()
