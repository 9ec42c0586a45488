#!/usr/bin/env python3
"""Minimum spacing of routing layers over a whole GDS, at every edge.

The kit's design rule manual sets the minimum spacing between two edges of
M2 (M2.S.1) and of M3 (M3.S.1) at 18 nm, whatever the edges' lengths. This
flattens each named layer of the top cell, merges it, and measures every
gap between two edges (between polygons and inside one) with the
Euclidean metric, over the whole die, so that a line end or any other
short edge counts as a long one does.

Usage (in a Python that has the klayout module):
  check_spacing.py --gds final.gds --top smem_bank_group \
      --rule M2.S.1 20/0 18 --rule M3.S.1 30/0 18 [--list 20] [--markers FILE] \
      [--block smem_collector ...]

Prints a line per rule with its count of gaps, the smallest gap and the
first locations (the gaps' centres in um, ordered by x, then y), and ends
with SPACING PASS or SPACING FAIL. Exit 0 only on a pass. A GDS that can't
be read, a missing top cell or an empty layer fails. With --block, each
rule's gaps are also counted by the placed instances of the named cells
that hold their centres, and outside all of them, so that a top tells its
own wiring from its partitions'; a named cell that the top does not place
fails.
"""

import argparse
import math
import sys

import klayout.db as db


def parse_rules(items):
    rules = []
    for name, layer, limit in items:
        try:
            number, datatype = (int(part) for part in layer.split("/"))
            limit_nm = float(limit)
        except ValueError:
            raise SystemExit(f"check_spacing: rule {name}: layer '{layer}' or limit '{limit}' not understood")
        rules.append((name, number, datatype, limit_nm))
    return rules


def gaps(layout, cell, number, datatype, limit_nm):
    """Edge pairs closer than the limit on one layer, flat and merged."""
    index = layout.find_layer(number, datatype)
    if index is None:
        return None
    region = db.Region(cell.begin_shapes_rec(index))
    region.merged_semantics = True
    if region.is_empty():
        return None
    limit = int(round(limit_nm / 1000.0 / layout.dbu))
    return region.space_check(limit, False, db.Metrics.Euclidian)


def distance(pair):
    """Euclidean distance between the pair's two edges, not rounded."""
    def point_to_edge(p, edge):
        ax, ay, bx, by = edge.p1.x, edge.p1.y, edge.p2.x, edge.p2.y
        dx, dy = bx - ax, by - ay
        length = dx * dx + dy * dy
        t = 0.0 if length == 0 else max(0.0, min(1.0, ((p.x - ax) * dx + (p.y - ay) * dy) / length))
        return math.hypot(p.x - ax - t * dx, p.y - ay - t * dy)
    first, second = pair.first, pair.second
    return min(point_to_edge(first.p1, second), point_to_edge(first.p2, second),
               point_to_edge(second.p1, first), point_to_edge(second.p2, first))


def placements(layout, index, top):
    """Transformations from a cell into the top, one for each placement."""
    if index == top:
        return [db.ICplxTrans()]
    found = []
    for parent in layout.cell(index).each_parent_inst():
        for outer in placements(layout, parent.parent_cell_index(), top):
            found.extend(outer * inner for inner in parent.child_inst().cell_inst.each_cplx_trans())
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--rule", nargs=3, action="append", required=True,
                        metavar=("NAME", "LAYER/DATATYPE", "LIMIT_NM"))
    parser.add_argument("--list", type=int, default=20, help="locations printed for each rule")
    parser.add_argument("--markers", help="file for every gap: rule, x and y of its centre in um, gap in nm")
    parser.add_argument("--block", action="append", default=[], help="cell whose placed instances are counted apart")
    args = parser.parse_args()

    rules = parse_rules(args.rule)
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:  # the reader's own error types
        print(f"SPACING FAIL: {args.gds} can't be read: {error}")
        return 1
    cell = layout.cell(args.top)
    if cell is None:
        print(f"SPACING FAIL: {args.gds} has no cell {args.top}")
        return 1

    failed = False
    markers = []
    blocks = []
    for name in args.block:
        block = layout.cell(name)
        boxes = []
        if block is not None:
            boxes = [block.bbox().transformed(trans)
                     for trans in placements(layout, block.cell_index(), cell.cell_index())]
        if not boxes:
            print(f"SPACING FAIL: {args.top} places no instance of {name}")
            return 1
        blocks.append((name, [box.transformed(db.CplxTrans(layout.dbu)) for box in boxes]))
    print(f"{args.gds}, cell {args.top}, database unit {layout.dbu * 1000:g} nm")
    for name, number, datatype, limit_nm in rules:
        pairs = gaps(layout, cell, number, datatype, limit_nm)
        if pairs is None:
            print(f"{name}: layer {number}/{datatype} is empty or absent: can't be judged")
            failed = True
            continue
        # A gap between two corners is found once for each pair of edges
        # that meet there: it counts once, at its centre.
        found = {}
        for pair in pairs.each():
            centre = pair.bbox().center()
            key = (centre.x, centre.y)
            gap = distance(pair) * layout.dbu * 1000
            found[key] = min(gap, found.get(key, gap))
        found = sorted((x * layout.dbu, y * layout.dbu, gap) for (x, y), gap in found.items())
        markers.extend((name,) + item for item in found)
        if not found:
            print(f"{name}: no gap under {limit_nm:g} nm on {number}/{datatype}")
            continue
        failed = True
        smallest = min(item[2] for item in found)
        print(f"{name}: {len(found)} gaps under {limit_nm:g} nm on {number}/{datatype}, smallest {smallest:.2f} nm")
        if blocks:
            counts = {}
            for x, y, _ in found:
                owner = "outside the blocks"
                for name, boxes in blocks:
                    if any(box.contains(db.DPoint(x, y)) for box in boxes):
                        owner = f"inside {name} ({len(boxes)} placed)"
                        break
                counts[owner] = counts.get(owner, 0) + 1
            owners = [f"inside {name} ({len(boxes)} placed)" for name, boxes in blocks] + ["outside the blocks"]
            print("    " + ", ".join(f"{owner}: {counts.get(owner, 0)}" for owner in owners))
        for x, y, gap in found[:args.list]:
            print(f"    ({x:.3f}, {y:.3f}) um  {gap:.2f} nm")
        if len(found) > args.list:
            print(f"    and {len(found) - args.list} more")

    if args.markers:
        with open(args.markers, "w") as stream:
            for name, x, y, gap in markers:
                stream.write(f"{name} {x:.4f} {y:.4f} {gap:.2f}\n")

    print("SPACING FAIL" if failed else "SPACING PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
