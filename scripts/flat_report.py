#!/usr/bin/env python3
"""Flat timing report from the rows of every mode and corner."""

import argparse
import sys


def read_rows(path):
    rows = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if len(words) < 5:
                raise ValueError(f"{path}: unparsed line: {line.rstrip()}")
            mode, corner, setup, hold = words[0], words[1], words[-2], words[-1]
            group = " ".join(words[2:-2])
            rows.append((mode, corner, group, setup, hold))
    if not rows:
        raise ValueError(f"{path}: no path group")
    return rows


def slack(value):
    return None if value == "-" else float(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--source", required=True, help="one line on the netlists and parasitics")
    parser.add_argument("rows", nargs="+")
    args = parser.parse_args()

    lines = ["Flat timing of smem_top with the partitions' netlists", args.source,
             "The SRAMs have typical views only, so paths through them are estimates.", "",
             f"{'mode':6} {'corner':6} {'group':18} {'setup ps':>10} {'hold ps':>10}"]
    problems = []
    negative = []
    for path in args.rows:
        try:
            rows = read_rows(path)
        except (OSError, ValueError) as error:
            problems.append(str(error))
            continue
        for mode, corner, group, setup, hold in rows:
            lines.append(f"{mode:6} {corner:6} {group:18} {setup:>10} {hold:>10}")
            try:
                for kind, value in (("setup", slack(setup)), ("hold", slack(hold))):
                    if value is not None and value < 0:
                        negative.append((value, kind, group, mode, corner))
            except ValueError:
                problems.append(f"{path}: unparsed slack in group {group}")

    lines.append("")
    if negative:
        worst = min(negative)
        lines.append(f"{len(negative)} negative slacks, the worst {worst[0]:.1f} ps ({worst[1]}, {worst[2]}, {worst[3]} {worst[4]})")
    lines += [f"cannot judge: {problem}" for problem in problems]
    lines.append("FLAT FAIL" if negative or problems else "FLAT PASS")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if negative or problems else 0)


if __name__ == "__main__":
    main()
