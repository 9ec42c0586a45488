#!/usr/bin/env python3
"""Short excerpt of sign-off logs for runs/: every check's verdict line and
each failing item, cut to one line, with the pending list's reason given as
a pointer to it. Notes are left out. Usage:

    signoff_excerpt.py --title TEXT --part NAME LOG [--part NAME LOG ...] > OUT
"""
import argparse
import re
import sys

VERDICT = re.compile(r"^(PASS|FAIL|OPEN|N/A|ERROR|SKIP)\s+\S")
ITEM = re.compile(r"^\s+(fail|error)\s")
LAST = re.compile(r"^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)\b")


def excerpt(path, width):
    lines = []
    last = None
    with open(path) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if VERDICT.match(line):
                lines.append(line)
            elif ITEM.match(line):
                pending = ""
                if re.search(r" \[open: .*\]$", line):
                    line = re.sub(r" \[open: .*\]$", "", line)
                    pending = " [open: see signoff/pending]"
                if len(line) > width:
                    line = line[:width - 4] + " ..."
                lines.append(line + pending)
            elif line.startswith("figures: "):
                lines.append(line)
            elif LAST.match(line):
                last = line
    if last is None:
        sys.exit(f"signoff_excerpt: {path} has no verdict line")
    lines.append(last)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--title", required=True)
    parser.add_argument("--part", nargs=2, action="append", required=True, metavar=("NAME", "LOG"))
    parser.add_argument("--width", type=int, default=240)
    args = parser.parse_args()
    print(args.title)
    print("Written by scripts/signoff_excerpt.py from the run's logs.")
    for name, log in args.part:
        print()
        print(f"{name}:")
        print()
        for line in excerpt(log, args.width):
            print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
