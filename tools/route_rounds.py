#!/usr/bin/env python3
"""Detailed-route markers by round, type and layer, from a route stage log."""

import argparse
import csv
import re
import sys

INFO = re.compile(r"\[INFO\s+([A-Z]+-\d+)\]")
START = re.compile(r"\[INFO DRT-0194\] Start detail routing")
ITERATION = re.compile(r"\[INFO DRT-0195\] Start (\d+)\w* optimization iteration")
COUNT = re.compile(r"\[INFO DRT-0199\]\s+Number of violations = (\d+)\.")
HEADER = re.compile(r"Viol/Layer\s")
RUN_TIME = re.compile(r"\[INFO LPN-0001\] (\w+): wall")


class LogError(Exception):
    pass


class Round:
    def __init__(self, label, total, line_number):
        self.label = label
        self.total = total
        self.line_number = line_number
        self.layers = []
        self.cells = {}

    def marked(self):
        return sum(self.cells.values())


def read_lines(path):
    with open(path, errors="replace") as stream:
        text = stream.read()

    # A live log can end in a line that is still being written, so drop it.
    lines = text.split("\n")
    if lines and lines[-1] != "":
        print(f"{path}: last line is incomplete and is skipped", file=sys.stderr)
    return lines[:-1]


def table_row(line, layers):
    words = line.split()
    if len(words) <= len(layers):
        return None
    name, values = words[:-len(layers)], words[-len(layers):]
    if not all(value.isdigit() for value in values):
        return None
    if any(word.isdigit() for word in name):
        return None
    return " ".join(name), [int(value) for value in values]


def parse(path):
    lines = read_lines(path)
    rounds = []
    current = None
    in_table = False
    passes = 0
    started = False
    iteration = None
    last_info = None

    for number, line in enumerate(lines, 1):

        # table rows
        if in_table:
            row = None if line.startswith("[") else table_row(line, current.layers)
            if row:
                kind, values = row
                for layer, value in zip(current.layers, values):
                    key = (kind, layer)
                    current.cells[key] = current.cells.get(key, 0) + value
                continue

            # A table ends at a message, or at any line once its rows add up to the count.
            in_table = False
            if not line.startswith("[") and current.marked() != current.total:
                raise LogError(f"{path}:{number}: cannot parse marker table line: {line!r}")

        if HEADER.match(line):
            if current is None or current.layers:
                raise LogError(f"{path}:{number}: marker table without a count before it: {line!r}")
            current.layers = line.split()[1:]
            in_table = True
            continue

        # rounds, with a new pass at every start of the detailed route
        if START.search(line):
            started = True
        match = ITERATION.search(line)
        if match:
            iteration = int(match.group(1))
        match = COUNT.search(line)
        if match:
            if current is not None:
                check(path, current)
            if started or passes == 0:
                passes += 1
                started = False
            if iteration is not None:
                label = f"iteration {iteration}"
            elif last_info:
                label = f"after {last_info}"
            else:
                label = "first count"
            if passes > 1:
                label = f"pass {passes} {label}"
            current = Round(label, int(match.group(1)), number)
            rounds.append(current)
            iteration = None
            continue

        # The router's run-time line names the command that just ended.
        messages = INFO.findall(line)
        if messages:
            last_info = messages[-1]
        match = RUN_TIME.search(line)
        if match:
            last_info = match.group(1)

    if not rounds:
        raise LogError(f"{path}: no detailed-route round found")

    # The last table may still be growing in a live run.
    if current.marked() != current.total:
        if in_table or current.line_number == len(lines):
            print(f"{path}:{current.line_number}: round {current.label} is still being "
                  "written and is left out", file=sys.stderr)
            rounds.pop()
        else:
            check(path, current)
    if not rounds:
        raise LogError(f"{path}: no complete detailed-route round found")
    return rounds


def check(path, round_):
    if round_.marked() != round_.total:
        raise LogError(f"{path}:{round_.line_number}: {round_.label} reports {round_.total} "
                       f"violations but its table sums to {round_.marked()}")


def layer_order(name):
    match = re.fullmatch(r"([MV])(\d+)", name)
    if match:
        return (int(match.group(2)), match.group(1) == "V", "")
    return (1000, False, name)


def write_csv(path, rounds):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["round", "label", "type", "layer", "count"])
        for index, round_ in enumerate(rounds):
            writer.writerow([index, round_.label, "total", "all", round_.total])
            for (kind, layer), value in round_.cells.items():
                if value:
                    writer.writerow([index, round_.label, kind, layer, value])


def rst_table(rounds):
    layers = sorted({layer for round_ in rounds for (_, layer) in round_.cells}, key=layer_order)
    header = ["Round", "Label", "Total"] + layers
    rows = []
    for index, round_ in enumerate(rounds):
        by_layer = dict.fromkeys(layers, 0)
        for (_, layer), value in round_.cells.items():
            by_layer[layer] += value
        rows.append([str(index), round_.label, str(round_.total)]
                    + [str(by_layer[layer]) for layer in layers])

    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def format_row(row):
        cells = [row[0].ljust(widths[0]), row[1].ljust(widths[1])]
        cells += [cell.rjust(width) for cell, width in zip(row[2:], widths[2:])]
        return "  ".join(cells).rstrip()

    text = [rule, format_row(header), rule]
    text += [format_row(row) for row in rows]
    text.append(rule)
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="route stage log")
    parser.add_argument("--csv", metavar="FILE",
                        help="write round,label,type,layer,count rows (a 'total' row, "
                        "then the nonzero cells of every round)")
    args = parser.parse_args()

    try:
        rounds = parse(args.log)
    except (LogError, OSError) as error:
        sys.exit(f"route_rounds: {error}")

    if args.csv:
        write_csv(args.csv, rounds)
    print(rst_table(rounds))


if __name__ == "__main__":
    main()
