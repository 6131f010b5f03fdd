#!/usr/bin/env python3
"""Compare a rebuilt release with an earlier build of it: text and DEF byte for byte, GDS record by record with
the dates of BGNLIB and BGNSTR masked.

usage: compare_builds.py REFERENCE_DIR BUILD_DIR FILE..   (FILE relative to both folders)
"""

import filecmp
import sys
from pathlib import Path

DATED = (0x01, 0x05)


def records(path):
    data = path.read_bytes()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record length {length} at byte {offset}")
        yield data[offset + 2], data[offset + 3], data[offset + 4:offset + length]
        offset += length


def compare_gds(first, second):
    count = masked = 0
    ended = False
    left, right = records(first), records(second)
    for one, two in zip(left, right):
        count += 1
        if one[0] in DATED and one[:2] == two[:2] and len(one[2]) == len(two[2]) == 24:
            masked += 1
            continue
        if one != two:
            return False, f"record {count} differs"
        ended = one[0] == 0x04
        if ended:
            break
    if not ended:
        return False, f"no ENDLIB after {count} records"
    if next(left, None) is not None or next(right, None) is not None:
        return False, f"one file goes on after ENDLIB at record {count}"
    return True, f"{count:,} records equal, {masked} dated records masked"


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__.strip())
    reference, build = Path(sys.argv[1]), Path(sys.argv[2])
    failed = 0
    for name in sys.argv[3:]:
        first, second = reference / name, build / name
        if not first.is_file() or not second.is_file():
            ok, text = False, "missing in " + " and ".join(str(path.parent) for path in (first, second) if not path.is_file())
        elif name.endswith(".gds"):
            try:
                ok, text = compare_gds(first, second)
            except ValueError as error:
                ok, text = False, str(error)
        else:
            ok = filecmp.cmp(first, second, shallow=False)
            text = f"{second.stat().st_size:,} bytes, " + ("identical" if ok else "differ")
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        failed += not ok
    print(f"compare-builds: {len(sys.argv) - 3 - failed} of {len(sys.argv) - 3} equal")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
