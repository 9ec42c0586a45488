#!/usr/bin/env python3
"""Verdict lines of the sign-off runs and results of the own checks."""

import argparse
import os
import re
import sys


def read(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError:
        return None


def pending_keys(path):
    keys = set()
    for line in read(path).splitlines():
        if line.strip() and not line.lstrip().startswith("#"):
            keys.add(line.split()[0])
    return keys


def usage(logs, name):
    """Wall time and peak memory from the run's time file."""
    text = read(os.path.join(logs, f"{name}.time")) or ""
    wall = re.search(r"Elapsed \(wall clock\) time \(h:mm:ss or m:ss\): (\S+)", text)
    peak = re.search(r"Maximum resident set size \(kbytes\): (\d+)", text)
    if not wall or not peak:
        return "no time record"
    return f"{wall.group(1)} wall, {int(peak.group(1)) / 1048576:.1f} GB peak"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--own", nargs="*", default=[])
    parser.add_argument("--own-prefix", default="", help="prefix of the own checks' pending rows (smem_t:)")
    args = parser.parse_args()

    keys = pending_keys(args.pending)
    problems = []

    print("sign-off runs")
    for name in args.runs:
        log = read(os.path.join(args.logs, f"{name}.log"))
        status = (read(os.path.join(args.logs, f"{name}.status")) or "").strip()
        verdicts = [line for line in (log or "").splitlines() if line.startswith("SIGNOFF ")]
        verdict = verdicts[-1] if verdicts else "no verdict line"
        print(f"  {name:28} exit {status or '?':3} {usage(args.logs, name)}")
        print(f"      {verdict}")
        if status != "0" or not re.match(r"SIGNOFF (PASS|OPEN|PARTIAL)\b", verdict):
            problems.append(f"{name}: {verdict}")

    print("own checks")
    for name in args.own:
        status = (read(os.path.join(args.logs, f"{name}.status")) or "").strip()
        row = args.own_prefix + name.removeprefix("own-").replace("-", "_")
        if status == "0":
            result = "pass"
        elif row in keys:
            result = f"fail, listed under {row}"
        else:
            result = "fail" if status else "did not run"
            problems.append(f"{name}: {result}")
        print(f"  {name:28} {result}")

    if problems:
        print(f"MAKE SIGNOFF FAIL: {len(problems)} parts fail outside the pending list: " + "; ".join(problems))
        return 1
    print("MAKE SIGNOFF OPEN: no failure outside the pending list")
    return 0


if __name__ == "__main__":
    sys.exit(main())
