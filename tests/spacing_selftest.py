#!/usr/bin/env python3
"""The spacing check against small drawn layouts.

A layout drawn to the rules must pass, and one with gaps at short edges
must fail with exactly the gaps drawn: two line ends 8 nm apart on M2 (as
two via pads on one track), a stub with 36 nm edges 14 nm beside another
stub on M2, a notch of 10 nm inside one M3 polygon, and two M3 corners
2 nm apart. The gaps inside a placed block are counted apart from those
outside. Both layouts have wires of 18 nm at 18 nm spacing, line ends
18 nm apart and corners 18 nm apart, which must not be taken for faults.

Usage: spacing_selftest.py --check scripts/check_spacing.py --out DIR
Ends with SPACING SELFTEST PASS (exit 0) or SPACING SELFTEST FAIL.
"""

import argparse
import os
import re
import subprocess
import sys

import klayout.db as db

M2 = (20, 0)
M3 = (30, 0)


def nm(value):
    return int(round(value * 4))  # database unit 0.25 nm


def box(x0, y0, x1, y1):
    return db.Box(nm(x0), nm(y0), nm(x1), nm(y1))


def legal(layout, cell):
    """Wires at the rules' edge: none of these is a fault."""
    m2 = cell.shapes(layout.layer(*M2))
    m3 = cell.shapes(layout.layer(*M3))
    # two long M2 wires 18 nm apart
    m2.insert(box(0, 0, 2000, 18))
    m2.insert(box(0, 36, 2000, 54))
    # two M2 line ends 18 nm apart on one track
    m2.insert(box(0, 72, 500, 90))
    m2.insert(box(518, 72, 1000, 90))
    # M3 wires and corners 18 nm apart
    m3.insert(box(0, 0, 18, 1000))
    m3.insert(box(36, 0, 54, 1000))
    m3.insert(box(72, 0, 90, 400))
    m3.insert(box(108, 418, 126, 1000))


def faulty(layout, cell):
    """The gaps that the check must find, in a block placed twice."""
    m2 = cell.shapes(layout.layer(*M2))
    m3 = cell.shapes(layout.layer(*M3))
    # two via pads on one M2 track whose line ends stand 8 nm apart
    m2.insert(box(3000, 0, 3028, 18))
    m2.insert(box(3036, 0, 3064, 18))
    # a stub whose edges are all 36 nm or shorter, 14 nm beside another
    m2.insert(box(3200, 0, 3236, 18))
    m2.insert(box(3200, 32, 3236, 50))
    # a notch of 10 nm inside one M3 polygon (a U)
    m3.insert(db.Polygon([db.Point(nm(x), nm(y)) for x, y in
                          ((3000, 0), (3046, 0), (3046, 200), (3028, 200), (3028, 50),
                           (3018, 50), (3018, 200), (3000, 200))]))
    # two M3 corners 2 nm apart, diagonally
    m3.insert(box(3300, 0, 3318, 100))
    m3.insert(box(3320, 102, 3338, 200))


def write(path, with_faults):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("TOP")
    legal(layout, top)
    block = layout.create_cell("BLOCK")
    legal(layout, block)
    top.insert(db.CellInstArray(block.cell_index(), db.Trans(db.Vector(nm(0), nm(5000)))))
    if with_faults:
        faulty(layout, block)
        top.insert(db.CellInstArray(block.cell_index(), db.Trans(db.Vector(nm(0), nm(10000)))))
        # one fault in the top's own wiring
        top.shapes(layout.layer(*M2)).insert(box(4000, 0, 4028, 18))
        top.shapes(layout.layer(*M2)).insert(box(4036, 0, 4064, 18))
    layout.write(path)


def run(check, gds):
    command = [sys.executable, check, "--gds", gds, "--top", "TOP", "--block", "BLOCK",
               "--rule", "M2.S.1", "20/0", "18", "--rule", "M3.S.1", "30/0", "18"]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    problems = []

    good = os.path.join(args.out, "legal.gds")
    write(good, False)
    status, text = run(args.check, good)
    print(text)
    if status != 0 or "SPACING PASS" not in text:
        problems.append("the legal layout did not pass")

    bad = os.path.join(args.out, "faulty.gds")
    write(bad, True)
    status, text = run(args.check, bad)
    print(text)
    expected = {
        # two pads, two stubs: twice in the block, once in the top
        "M2.S.1": ("5 gaps", "inside BLOCK (2 placed): 4, outside the blocks: 1", "smallest 8.00 nm"),
        # notch and corner, twice in the block
        "M3.S.1": ("4 gaps", "inside BLOCK (2 placed): 4, outside the blocks: 0", "smallest 2.83 nm"),
    }
    if status != 1 or "SPACING FAIL" not in text:
        problems.append("the faulty layout did not fail")
    for rule, (count, owners, smallest) in expected.items():
        line = re.search(rf"^{re.escape(rule)}: (.*)$", text, re.M)
        if not line or not line.group(1).startswith(count) or smallest not in line.group(1):
            problems.append(f"{rule}: expected {count}, {smallest}")
        if owners not in text.split(f"{rule}:", 1)[-1].split("\n", 2)[1]:
            problems.append(f"{rule}: expected {owners}")

    missing = os.path.join(args.out, "missing.gds")
    status, text = run(args.check, missing)
    print(text)
    if status == 0:
        problems.append("a missing GDS did not fail")

    for problem in problems:
        print(f"problem: {problem}")
    print("SPACING SELFTEST FAIL" if problems else "SPACING SELFTEST PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
