#!/usr/bin/env python3
"""The partitions' macro derates, held to those that flat timing reads."""

import argparse
import re
import sys

DERATE = re.compile(r"^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-cell_delay\s+\[get_lib_cells\s+(\S+)\]\s*$")


def derates(paths):
    found = set()
    for path in paths:
        with open(path) as stream:
            for line in stream:
                match = DERATE.match(line)
                if match:
                    found.add((match[3], match[1], float(match[2])))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", nargs="+", required=True, help="the SDCs that flat timing reads, in order")
    parser.add_argument("--partition", nargs="+", required=True, help="the partitions' SDCs")
    args = parser.parse_args()

    wanted = derates(args.partition)
    if not wanted:
        print("FLAT DERATES FAIL: no macro derate in the partitions' SDCs")
        return 1
    have = derates(args.flat)
    missing = sorted(wanted - have)
    for cells, side, value in sorted(wanted):
        state = "read" if (cells, side, value) in have else "MISSING"
        print(f"{cells:26} {side:5} {value:.2f} {state}")
    if missing:
        print(f"FLAT DERATES FAIL: {len(missing)} of the partitions' macro derates are not read by flat timing")
        return 1
    print("FLAT DERATES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
