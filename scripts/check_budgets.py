#!/usr/bin/env python3
"""Partition port tables of the budgets document against the resolved SDCs."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sdc_ports  # noqa: E402

COLUMNS = ["port", "dir", "width", "func (ps)", "shift (ps)"]
TITLE_RULE = re.compile(r"^([=~\-^\"'`#*+])\1{3,}$")


def section_table(lines, title):
    """Rows of the first simple table under the section of that title."""
    for start, line in enumerate(lines[:-1]):
        if line.strip() == title and TITLE_RULE.match(lines[start + 1].strip()):
            break
    else:
        raise ValueError(f"no section '{title}'")

    borders = []
    for index in range(start + 2, len(lines) - 1):
        if lines[index].strip() and TITLE_RULE.match(lines[index + 1].strip()):
            break
        if re.match(r"^=+( +=+)+\s*$", lines[index]):
            borders.append(index)
            if len(borders) == 3:
                break
    if len(borders) < 3:
        raise ValueError(f"no table under '{title}'")

    spans = [match.span() for match in re.finditer(r"=+", lines[borders[0]])]

    def cells(line):
        found = [line[begin:end].strip() for begin, end in spans[:-1]]
        return found + [line[spans[-1][0]:].strip()]

    header = cells(lines[borders[0] + 1])
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise ValueError(f"the table under '{title}' has no column {missing}")

    rows = []
    for line in lines[borders[1] + 1:borders[2]]:
        if not line.strip():
            continue
        row = cells(line)
        if not row[0] and rows:
            rows[-1] = [" ".join(filter(None, pair)) for pair in zip(rows[-1], row)]
        else:
            rows.append(row)
    return [dict(zip(header, row)) for row in rows]


def number(text):
    return text if text == "clock" else int(text.replace(",", ""))


def buses(path, mode, problems):
    """Direction, width and figure of every bus, from one resolved SDC."""
    ports = sdc_ports.read(path)
    clocks = {port.clock_source for port in ports.values() if port.clock_source}
    if len(clocks) != 1:
        problems.append(f"{path}: one clock expected, found {sorted(clocks)}")
    found = {}
    for port in ports.values():
        direction = {"input": "in", "output": "out"}.get(port.direction, port.direction)
        if port.clock_source:
            figure = "clock"
        elif not port.delays:
            problems.append(f"{mode}: {port.name} has no {port.direction} delay")
            continue
        else:
            if len(port.delays) != 1 or set(port.delays) != clocks:
                problems.append(f"{mode}: {port.name} is timed against {sorted(port.delays)}")
            delay = next(iter(port.delays.values()))
            if delay.get("min") is None:
                problems.append(f"{mode}: {port.name} has no minimum delay")
            if delay.get("max") is None:
                problems.append(f"{mode}: {port.name} has no maximum delay")
                continue
            figure = int(delay["max"]) if delay["max"] == int(delay["max"]) else delay["max"]
        entry = found.setdefault(port.bus, {"dir": direction, "width": 0, "figures": set(), "minimums": set()})
        entry["width"] += 1
        entry["figures"].add(figure)
        if not port.clock_source:
            least = delay.get("min")
            entry["minimums"].add(int(least) if least is not None and least == int(least) else least)
    for bus, entry in found.items():
        if len(entry["figures"]) != 1:
            problems.append(f"{mode}: the bits of {bus} have different delays: {sorted(map(str, entry['figures']))}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("document")
    parser.add_argument("--partition", nargs=3, action="append", required=True,
                        metavar=("SECTION", "FUNC_SDC", "SHIFT_SDC"))
    parser.add_argument("--pair", nargs=2, action="append", default=[], metavar=("DRIVER", "LOAD"),
                        help="SECTION:PORT of an output and of the input it drives")
    args = parser.parse_args()

    with open(args.document) as stream:
        lines = stream.read().splitlines()

    problems = []
    checked = 0
    resolved = {}
    for title, func_sdc, shift_sdc in args.partition:
        try:
            rows = section_table(lines, title)
            sdc = {"func": buses(func_sdc, "func", problems), "shift": buses(shift_sdc, "shift", problems)}
        except (OSError, ValueError) as error:
            problems.append(str(error))
            continue
        resolved[title] = sdc

        documented = {}
        for row in rows:
            name = row["port"].strip("`")
            if name in documented:
                problems.append(f"{title}: {name} has two rows")
            documented[name] = row

        for name in sorted(set(documented) | set(sdc["func"]) | set(sdc["shift"])):
            where = f"{title}, {name}"
            if name not in documented:
                problems.append(f"{where}: a port of the netlist with no row in the document")
                continue
            if name not in sdc["func"] or name not in sdc["shift"]:
                problems.append(f"{where}: a row of the document that is no port of the netlist")
                continue
            row = documented[name]
            try:
                width = number(row["width"])
                figures = {mode: number(row[f"{mode} (ps)"]) for mode in ("func", "shift")}
            except ValueError:
                problems.append(f"{where}: a figure that is no number: {row}")
                continue
            entry = sdc["func"][name]
            if row["dir"] != entry["dir"]:
                problems.append(f"{where}: the document says {row['dir']}, the netlist {entry['dir']}")
            if width != entry["width"]:
                problems.append(f"{where}: the document says {width} bits, the netlist {entry['width']}")
            for mode, figure in figures.items():
                actual = sorted(sdc[mode][name]["figures"], key=str)
                if actual != [figure]:
                    problems.append(f"{where}: {mode} is {figure} in the document and {', '.join(map(str, actual))} "
                                    "in the SDC")
            # Minimum delays are 0 but where the table's min column gives
            # another functional one.
            least = {"func": 0, "shift": 0}
            if row.get("min (ps)", "").strip():
                try:
                    least["func"] = number(row["min (ps)"])
                except ValueError:
                    problems.append(f"{where}: a minimum that is no number: {row['min (ps)']}")
            for mode, figure in least.items():
                actual = sorted(sdc[mode][name]["minimums"], key=str)
                if figure != "clock" and actual and actual != [figure]:
                    problems.append(f"{where}: the {mode} minimum is {figure} in the document and "
                                    f"{', '.join(map(str, actual))} in the SDC")
            checked += 1

    # partition to partition
    # A driver's minimum output delay is how early its data may leave, and
    # its load's minimum input delay how early they may come, so the two
    # must add up to 0 or less in each mode.
    pairs = 0
    for driver, load in args.pair:
        found = []
        for end in (driver, load):
            title, _, name = end.rpartition(":")
            try:
                found.append({mode: resolved[title][mode][name]["minimums"] for mode in ("func", "shift")})
            except KeyError:
                problems.append(f"pair {driver} to {load}: no port {end}")
        if len(found) != 2:
            continue
        for mode in ("func", "shift"):
            if None in found[0][mode] | found[1][mode] or not found[0][mode] or not found[1][mode]:
                problems.append(f"pair {driver} to {load}: a minimum is missing in {mode}")
                continue
            total = max(found[0][mode]) + max(found[1][mode])
            if total > 0:
                problems.append(f"pair {driver} to {load}: the {mode} minimums add up to {total} ps, "
                                "so the load assumes data later than the driver promises")
        pairs += 1

    for problem in problems:
        print(problem)
    if problems:
        print(f"BUDGETS FAIL: {args.document} and the SDCs differ or could not be read, as listed above")
        return 1
    print(f"BUDGETS PASS: {checked} ports of {len(args.partition)} partitions agree in both modes, "
          f"and {pairs} driver and load pairs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
