#!/usr/bin/env python3
"""Global route usage and overflow by layer, from a route stage log."""

import argparse
import csv
import re
import sys

REPORT = re.compile(r"\[INFO GRT-0096\] Final congestion report:")
ROW = re.compile(r"^(M\d+|Total)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")
OVERFLOW = re.compile(r"\[INFO GRT-9038\] Overflow(?: of the first routes)?: (\d+) tracks on (\d+) gcell edges, "
                      r"(\d+) edges short of tracks\.")


class LogError(Exception):
    pass


def read(path):
    with open(path, errors="replace") as stream:
        lines = stream.read().split("\n")

    starts = [number for number, line in enumerate(lines) if REPORT.search(line)]
    if len(starts) != 1:
        raise LogError(f"{path}: {len(starts)} final congestion reports, one expected")

    # header, rule, layer rows, rule, total
    rows = []
    number = starts[0] + 3
    while True:
        if number >= len(lines):
            raise LogError(f"{path}: the congestion report ends early")
        line = lines[number].strip()
        number += 1
        if line.startswith("---"):
            continue
        match = ROW.match(line)
        if not match:
            raise LogError(f"{path}:{number}: cannot parse congestion report line: {line!r}")
        rows.append(match.groups())
        if match.group(1) == "Total":
            break

    # The last overflow line before the report is that of the routes kept.
    overflow = None
    for line in lines[:starts[0]]:
        match = OVERFLOW.search(line)
        if match:
            overflow = tuple(int(value) for value in match.groups())
    if overflow is None:
        raise LogError(f"{path}: no overflow line before the congestion report")
    return rows, overflow


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--csv", help="layer,resource,demand,usage_pct,max_h,max_v,overflow")
    arguments = parser.parse_args()

    try:
        rows, overflow = read(arguments.log)
    except LogError as error:
        print(f"route_global: {error}", file=sys.stderr)
        return 1

    if arguments.csv:
        with open(arguments.csv, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["layer", "resource", "demand", "usage_pct", "max_h", "max_v", "overflow"])
            writer.writerows(rows)
    print(f"{'layer':6} {'resource':>9} {'demand':>9} {'usage':>8} {'overflow':>9}")
    for layer, resource, demand, usage, _, _, total in rows:
        print(f"{layer:6} {resource:>9} {demand:>9} {usage:>7}% {total:>9}")
    print(f"overflow {overflow[0]} tracks on {overflow[1]} gcell edges, {overflow[2]} edges short of tracks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
