#!/usr/bin/env python3
"""Static IR drop per rail, summed over the top and each partition."""

import argparse
import json
import re
import sys


class Missing(Exception):
    pass


def drops(path):
    """{supply net: drop in % of the supply} from a sign-off report."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise Missing(f"{path}: {error}")
    if "ir_drop_pct" not in report.get("figures", {}):
        raise Missing(f"{path}: no figure ir_drop_pct")
    found = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        value = re.match(r"\s*([-+\d.eE]+)\s*%", item.get("text", ""))
        if item.get("status") == "error" or not value:
            raise Missing(f"{path}: no drop measured on {name[5:]}: {item.get('text', '')}")
        found[name[5:]] = float(value[1])
    if not found:
        raise Missing(f"{path}: no drop per supply net")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limit", type=float, required=True, help="% of the supply, for each rail")
    parser.add_argument("--top", required=True, help="report.json of the top")
    parser.add_argument("--partition", action="append", required=True, metavar="NAME=REPORT")
    args = parser.parse_args()

    try:
        top = drops(args.top)
        partitions = {}
        for entry in args.partition:
            name, path = entry.split("=", 1)
            partitions[name] = drops(path)
    except Missing as error:
        print(f"IR FAIL: {error}")
        sys.exit(1)

    print(f"{'rail':6} {'partition':18} {'top %':>7} {'partition %':>12} {'total %':>8}  limit {args.limit:g} %")
    over = 0
    missing = 0
    for net in sorted(top):
        for name, own in partitions.items():
            if net not in own:
                print(f"{net:6} {name:18} {top[net]:7.3f} {'-':>12} {'-':>8}  no figure for {net}")
                missing += 1
                continue
            total = top[net] + own[net]
            mark = "" if total <= args.limit else "  over"
            over += total > args.limit
            print(f"{net:6} {name:18} {top[net]:7.3f} {own[net]:12.3f} {total:8.3f}{mark}")
    for name, own in partitions.items():
        for net in sorted(set(own) - set(top)):
            print(f"{net:6} {name:18} {'-':>7} {own[net]:12.3f} {'-':>8}  the top has no figure for {net}")
            missing += 1

    if over or missing:
        print(f"IR FAIL: {over} sums over {args.limit:g} %, {missing} figures missing")
        sys.exit(1)
    print(f"IR PASS: every rail within {args.limit:g} % over the levels")


if __name__ == "__main__":
    main()
