#!/usr/bin/env python3
"""Clock tree arcs of a timing view: min no larger than max at every clock pin."""

import argparse
import re
import sys


def clock_arcs(path):
    """Time unit and {clock pin: {(sense, table, 'min' or 'max'): [values]}} of a Liberty file."""
    pins = {}
    unit = ""
    pin = arc = sense = table = None
    with open(path) as stream:
        for line in stream:
            found = re.match(r'\s*time_unit\s*:\s*"?1?([a-z]+)"?', line)
            if found:
                unit = found[1]
            found = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if found:
                pin, arc = found[1], None
                continue
            if re.match(r"\s*clock\s*:\s*true\s*;", line) and pin:
                pins.setdefault(pin, {})
            found = re.match(r"\s*timing_sense\s*:\s*(\w+)\s*;", line)
            if found:
                sense = found[1]
            found = re.match(r"\s*timing_type\s*:\s*(min|max)_clock_tree_path\s*;", line)
            if found:
                arc = found[1]
            elif re.match(r"\s*timing_type\s*:", line):
                arc = None
            found = re.match(r"\s*(cell_rise|cell_fall)\s*\(", line)
            if found:
                table = found[1]
            found = re.match(r'\s*values\s*\(\s*"([^"]*)"', line)
            if found and arc and pin in pins:
                values = [float(value) for value in found[1].split(",")]
                pins[pin].setdefault((sense, table, arc), []).extend(values)
    return unit, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", nargs="+", help="Liberty files")
    args = parser.parse_args()

    views = f"{len(args.views)} timing view" + ("s" if len(args.views) > 1 else "")
    failed = 0
    for path in args.views:
        try:
            unit, pins = clock_arcs(path)
        except (OSError, ValueError) as error:
            print(f"fail {path}: {error}")
            failed += 1
            continue
        if not pins:
            print(f"fail {path}: no clock pin")
            failed += 1
        for pin, arcs in sorted(pins.items()):
            tables = sorted({key[:2] for key in arcs})
            if not tables:
                print(f"fail {path}: {pin} has no clock tree arcs")
                failed += 1
            for sense, table in tables:
                low = arcs.get((sense, table, "min"))
                high = arcs.get((sense, table, "max"))
                if not low or not high or len(low) != len(high):
                    print(f"fail {path}: {pin} {sense} {table} lacks a min or max clock tree arc")
                    failed += 1
                    continue
                for early, late in zip(low, high):
                    if early > late:
                        print(f"fail {path}: {pin} {sense} {table}: min_clock_tree_path {early:.1f} {unit} "
                              f"is larger than max_clock_tree_path {late:.1f} {unit}")
                        failed += 1
                        break
                else:
                    print(f"{path}: {pin} {table} {min(low):.1f} to {max(high):.1f} {unit}")
    if failed:
        print(f"CLOCK ARCS FAIL: {failed} problems in {views}")
        sys.exit(1)
    print(f"CLOCK ARCS PASS: {views}")


if __name__ == "__main__":
    main()
