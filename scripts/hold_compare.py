#!/usr/bin/env python3
"""Compare hold at the fast corner: the sign-off command against a session.

Step one (--list) writes the command's worst hold endpoints from its timing
table (sta.tsv of one mode at the fast corner). Step two (--session) reads
the session's "HOLD <endpoint> <slack>" lines for the same endpoints, prints
both side by side in ps, and fails when any pair lies further apart than
--within ps, or when an endpoint is missing on either side.
"""
import argparse
import sys


def command_holds(path):
    holds = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[:3] == ["slack", "min", "hold"]:
                if len(fields) < 6:
                    sys.exit(f"hold_compare: unreadable line in {path}: {line.strip()}")
                endpoint, slack = fields[5], float(fields[4])
                holds[endpoint] = min(slack, holds.get(endpoint, slack))
    if not holds:
        sys.exit(f"hold_compare: no hold slack in {path}")
    return holds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sta", required=True, help="the command's sta.tsv at the fast corner")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--list", help="write the worst endpoints here")
    parser.add_argument("--session", help="the session's log with HOLD lines")
    parser.add_argument("--within", type=float, default=3.0, help="ps")
    args = parser.parse_args()

    holds = command_holds(args.sta)
    worst = sorted(holds, key=holds.get)[:args.count]
    if args.list:
        with open(args.list, "w") as stream:
            stream.write("\n".join(worst) + "\n")
        return 0
    if not args.session:
        sys.exit("hold_compare: give --list or --session")

    session = {}
    with open(args.session) as stream:
        for line in stream:
            if line.startswith("HOLD "):
                fields = line.split()
                if len(fields) != 3:
                    sys.exit(f"hold_compare: unreadable line: {line.strip()}")
                try:
                    session[fields[1]] = float(fields[2])
                except ValueError:
                    sys.exit(f"hold_compare: unreadable slack: {line.strip()}")
    status = 0
    largest = 0.0
    print(f"{'endpoint':48} {'command ps':>11} {'session ps':>11} {'diff ps':>8}")
    for endpoint in worst:
        if endpoint not in session:
            print(f"{endpoint:48} {holds[endpoint] * 1e3:11.2f} {'missing':>11}")
            status = 1
            continue
        diff = (session[endpoint] - holds[endpoint]) * 1e3
        largest = max(largest, abs(diff))
        print(f"{endpoint:48} {holds[endpoint] * 1e3:11.2f} {session[endpoint] * 1e3:11.2f} {diff:8.2f}")
    if largest > args.within:
        status = 1
    verdict = "PASS" if status == 0 else "FAIL"
    print(f"HOLD COMPARE {verdict}: {len(worst)} worst endpoints, largest difference {largest:.2f} ps "
          f"(at most {args.within} ps)")
    return status


if __name__ == "__main__":
    sys.exit(main())
