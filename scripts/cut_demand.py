"""Global-route demand against routing tracks across the partitions' cut lines."""

import argparse
import bisect
import collections
import math
import os
import sys

import odb

LAYERS = {"horizontal": ("M2", "M4", "M6"), "vertical": ("M3", "M5")}
MIDDLE = 0.8
# A cut is also read in windows of 8.64 um across its lines (rows and the M4
# and M6 tracks come back in step every 8.64 um): the demand and the free
# tracks of the lines in a window are summed, which evens out single gcell
# lines.
WINDOW = 8.64


class MeasureError(Exception):
    pass


def read_guides(path, tech):
    if not os.path.isfile(path):
        raise MeasureError(f"{path}: no such guide file")
    boxes = collections.defaultdict(list)
    names = {}
    net = None
    inside = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            where = f"{path}:{number}"
            if inside:
                if words == [")"]:
                    inside = False
                    net = None
                    continue
                if len(words) != 5:
                    raise MeasureError(f"{where}: unparsed guide line: {line.rstrip()}")
                try:
                    x1, y1, x2, y2 = (int(word) for word in words[:4])
                except ValueError:
                    raise MeasureError(f"{where}: unparsed guide line: {line.rstrip()}") from None
                if tech.findLayer(words[4]) is None:
                    raise MeasureError(f"{where}: unknown layer {words[4]}")
                if x2 <= x1 or y2 <= y1:
                    raise MeasureError(f"{where}: empty guide box: {line.rstrip()}")
                boxes[words[4]].append((x1, y1, x2, y2, net))
            elif net is None:
                if len(words) != 1 or words[0] in ("(", ")"):
                    raise MeasureError(f"{where}: expected a net name: {line.rstrip()}")
                net = names.setdefault(words[0], len(names))
            elif words == ["("]:
                inside = True
            else:
                raise MeasureError(f"{where}: expected '(' after the net name: {line.rstrip()}")
    if inside or net is not None:
        raise MeasureError(f"{path}: ends inside the guide of a net")
    for layer in LAYERS["horizontal"] + LAYERS["vertical"]:
        if not boxes[layer]:
            raise MeasureError(f"{path}: no guides on {layer}")
    return boxes, len(names)


def gcell_size(boxes, die):
    widths = collections.Counter()
    heights = collections.Counter()
    for layer_boxes in boxes.values():
        for x1, y1, x2, y2, _ in layer_boxes:
            widths[x2 - x1] += 1
            heights[y2 - y1] += 1
    size = widths.most_common(1)[0][0]
    if heights.most_common(1)[0][0] != size:
        raise MeasureError("guide boxes are not square gcells, so the gcell size is unknown")

    # Cut points sit on gcell centres, which only holds if every box starts on the grid.
    for layer_boxes in boxes.values():
        for x1, y1, _, _, _ in layer_boxes:
            if (x1 - die.xMin()) % size or (y1 - die.yMin()) % size:
                raise MeasureError(f"guide box at ({x1}, {y1}) is off the {size} gcell grid")
    return size


def read_design(def_path, lef_paths):
    for path in [def_path] + lef_paths:
        if not os.path.isfile(path):
            raise MeasureError(f"{path}: no such file")

    # The readers log to stdout, so their lines are sent to stderr to keep
    # the table on stdout clean.
    sys.stdout.flush()
    saved = os.dup(1)
    os.dup2(2, 1)
    try:
        db = odb.dbDatabase.create()
        for path in lef_paths:
            odb.read_lef(db, path)
        tech = db.getTech()
        if tech is None or tech.findLayer("M2") is None:
            raise MeasureError("no tech LEF with M2 among the LEF files")
        chip = odb.read_def(tech, def_path)
    finally:
        os.dup2(saved, 1)
        os.close(saved)
    if chip is None:
        raise MeasureError(f"{def_path}: DEF not read")
    block = chip.getBlock()
    if block.getDefUnits() != tech.getDbUnitsPerMicron():
        raise MeasureError("DEF and tech LEF units differ")
    return tech, block


def tracks(block, layer, direction):
    for grid in block.getTrackGrids():
        if grid.getTechLayer().getName() == layer:
            coords = grid.getGridY() if direction == "horizontal" else grid.getGridX()
            if coords:
                return sorted(set(coords))
    raise MeasureError(f"DEF has no {direction} tracks on {layer}")


def place(rect, inst, master):
    x1, y1, x2, y2 = rect
    width, height = master.getWidth(), master.getHeight()
    left, bottom = inst.getBBox().xMin(), inst.getBBox().yMin()
    orient = inst.getOrient()
    transforms = {
        "R0": lambda x, y: (x, y),
        "MY": lambda x, y: (width - x, y),
        "MX": lambda x, y: (x, height - y),
        "R180": lambda x, y: (width - x, height - y),
        "R90": lambda x, y: (height - y, x),
        "R270": lambda x, y: (y, width - x),
        "MXR90": lambda x, y: (y, x),
        "MYR90": lambda x, y: (height - y, width - x),
    }
    if orient not in transforms:
        raise MeasureError(f"{inst.getName()}: orientation {orient} not handled")
    ax, ay = transforms[orient](x1, y1)
    bx, by = transforms[orient](x2, y2)
    return (left + min(ax, bx), bottom + min(ay, by), left + max(ax, bx), bottom + max(ay, by))


def obstacles(block):
    shapes = collections.defaultdict(list)
    macros = []

    # supply straps and their vias
    straps = 0
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia():
                    via = box.getBlockVia() or box.getTechVia()
                    x, y = box.getViaXY()
                    for shape in via.getBoxes():
                        shapes[shape.getTechLayer().getName()].append(
                            (x + shape.xMin(), y + shape.yMin(), x + shape.xMax(), y + shape.yMax(), "strap"))
                else:
                    shapes[box.getTechLayer().getName()].append(
                        (box.xMin(), box.yMin(), box.xMax(), box.yMax(), "strap"))
                straps += 1
    if not straps:
        raise MeasureError("DEF has no special net wires, so the supply straps are missing")

    # macro obstructions and pins
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock() or not inst.isPlaced():
            continue
        macros.append(inst)
        geometry = list(master.getObstructions())
        for term in master.getMTerms():
            for pin in term.getMPins():
                geometry.extend(pin.getGeometry())
        for box in geometry:
            layer = box.getTechLayer()
            if layer is None:
                continue
            rect = place((box.xMin(), box.yMin(), box.xMax(), box.yMax()), inst, master)
            shapes[layer.getName()].append(rect + ("macro",))

    # routing blockages
    # Placement blockages hold no metal, so only routing blockages are taken off.
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        shapes[box.getTechLayer().getName()].append(
            (box.xMin(), box.yMin(), box.xMax(), box.yMax(), "blockage"))
    return shapes, macros


def gcell_centres(low, high, origin, size):
    first = math.ceil((low - origin) / size - 0.5)
    centres = []
    index = max(first, 0)
    while origin + (index + 0.5) * size <= high:
        centres.append(origin + (index + 0.5) * size)
        index += 1
    return centres


def has_centre(low, high, origin, size):
    index = math.ceil((low - origin) / size - 0.5)
    return origin + (index + 0.5) * size <= high


def reaches_in(x1, x2, point, low, high, outlines, size):
    for left, bottom, right, top in outlines:
        if left <= point <= right and bottom < high and top > low:
            if x1 < left < x2 <= right and x2 - left < size:
                return True
            if left <= x1 < right < x2 and right - x1 < size:
                return True
    return False


def middle(low, high):
    margin = (1 - MIDDLE) / 2 * (high - low)
    return low + margin, high - margin


def measure(cut, layer, track_list, half_width, shapes, outlines, boxes, origin, size):
    points = cut["points"]
    low, high = cut["span"]

    # Rotate a horizontal cut line so that every cut reads as a vertical one.
    if cut["line"] == "vertical":
        turn = lambda x1, y1, x2, y2: (x1, y1, x2, y2)
        origin = origin[1]
    else:
        turn = lambda x1, y1, x2, y2: (y1, x1, y2, x2)
        origin = origin[0]
    span_tracks = track_list[bisect.bisect_left(track_list, low):bisect.bisect_left(track_list, high)]
    if not span_tracks:
        raise MeasureError(f"{cut['name']}: no {layer} tracks within the span")

    # tracks blocked at each point
    # A track is blocked where a wire of the layer's width on it would overlap
    # a shape. Spacing to the shape is not added, so a track right beside a
    # strap still counts.
    blocked = [[] for _ in points]
    macro_over = [False] * len(points)
    for x1, y1, x2, y2, kind in shapes.get(layer, []):
        x1, y1, x2, y2 = turn(x1, y1, x2, y2)
        first = bisect.bisect_left(span_tracks, y1 - half_width + 1)
        last = bisect.bisect_right(span_tracks, y2 + half_width - 1)
        if first >= last:
            continue
        for index in range(bisect.bisect_left(points, x1), bisect.bisect_right(points, x2)):
            blocked[index].append((first, last))
            if kind == "macro":
                macro_over[index] = True
    free_tracks = []
    for ranges in blocked:
        free = []
        reach = 0
        for first, last in sorted(ranges) + [(len(span_tracks), len(span_tracks))]:
            free.extend(span_tracks[reach:first])
            reach = max(reach, last)
        free_tracks.append(free)
    capacity = [len(free) for free in free_tracks]

    # guides crossing each point
    # A box counts where it covers a gcell whose centre lies within the span.
    # A box with no free track of its own at the point is left out where it
    # only reaches into a macro from a gcell that straddles the macro edge.
    # That is a pin access, and its wire stays beside the macro. Boxes across
    # or inside a macro count, as the router has laid them over the obstruction.
    outlines = [turn(*outline) for outline in outlines]
    crossing = [set() for _ in points]
    for box in boxes[layer]:
        x1, y1, x2, y2 = turn(*box[:4])
        inner_low, inner_high = max(y1, low), min(y2, high)
        if inner_low >= inner_high or not has_centre(inner_low, inner_high, origin, size):
            continue
        for index in range(bisect.bisect_right(points, x1), bisect.bisect_left(points, x2)):
            free = free_tracks[index]
            nearest = bisect.bisect_left(free, inner_low)
            if nearest == len(free) or free[nearest] >= inner_high:
                if reaches_in(x1, x2, points[index], inner_low, inner_high, outlines, size):
                    continue
            crossing[index].add(box[4])
    demand = [len(nets) for nets in crossing]

    # Where a macro takes the whole layer, the point drops out of the layer's
    # own figures. The sum of layers keeps it, with any demand left there.
    kept = []
    for index, point in enumerate(points):
        if capacity[index] == 0:
            if not macro_over[index]:
                raise MeasureError(f"{cut['name']}: no free {layer} track at {point:.0f} (DB units), "
                                   "with no macro over it")
            continue
        kept.append(index)
    if not kept:
        raise MeasureError(f"{cut['name']}: {layer} is blocked at every point")
    return capacity, demand, kept


def windows(points, kept, width):
    """Lines grouped into windows of the given width, tiled from the first
    line; a last window of less than half the width joins the one before."""
    groups = []
    start = points[kept[0]]
    current = []
    for index in kept:
        if points[index] >= start + width and current:
            groups.append(current)
            current = []
            while points[index] >= start + width:
                start += width
        current.append(index)
    if current:
        if groups and points[current[-1]] - start < width / 2:
            groups[-1].extend(current)
        else:
            groups.append(current)
    return groups


def summary(points, capacity, demand, kept, width):
    # The mean ratio comes from the mean demand and the mean capacity, so
    # that points with few free tracks do not swing it.
    worst = max(kept, key=lambda index: (demand[index] / capacity[index], demand[index]))
    capacity_mean = sum(capacity[index] for index in kept) / len(kept)
    demand_mean = sum(demand[index] for index in kept) / len(kept)
    window_worst = None
    for group in windows(points, kept, width):
        ratio = sum(demand[index] for index in group) / sum(capacity[index] for index in group)
        if window_worst is None or ratio > window_worst[0]:
            window_worst = (ratio, points[group[0]], points[group[-1]], len(group))
    return {
        "window_ratio": 100 * window_worst[0],
        "window_from": window_worst[1],
        "window_to": window_worst[2],
        "window_lines": window_worst[3],
        "capacity_worst": capacity[worst],
        "demand_worst": demand[worst],
        "ratio_worst": 100 * demand[worst] / capacity[worst],
        "capacity_mean": capacity_mean,
        "demand_mean": demand_mean,
        "ratio_mean": 100 * demand_mean / capacity_mean,
        "worst_at": points[worst],
        "points": len(kept),
    }


def define_cuts(level, die, macros, origin, size):
    columns = gcell_centres(*middle(die.xMin(), die.xMax()), origin[0], size)
    if level == "smem_collector":
        if not macros:
            raise MeasureError("DEF has no placed macros, so the SRAM band is unknown")
        band = (min(inst.getBBox().yMin() for inst in macros), max(inst.getBBox().yMax() for inst in macros))
        return [{"name": "collector", "line": "vertical", "direction": "horizontal",
                 "span": (die.yMin(), die.yMax()), "points": columns},
                {"name": "sram_band", "line": "vertical", "direction": "horizontal",
                 "span": band, "points": columns}]
    if not macros:
        raise MeasureError("DEF has no placed macros, so the bank row is unknown")
    row_low = min(inst.getBBox().yMin() for inst in macros)
    row_high = max(inst.getBBox().yMax() for inst in macros)
    for inst in macros:
        if (inst.getBBox().yMin(), inst.getBBox().yMax()) != (row_low, row_high):
            raise MeasureError(f"{inst.getName()} is out of the bank row")

    # The horizontal cut is read on every gcell row centre over the middle
    # 80% of the bank row height, not on the mid line alone.
    rows = gcell_centres(*middle(row_low, row_high), origin[1], size)
    return [
        {"name": "bank_row", "line": "vertical", "direction": "horizontal",
         "span": (row_low, row_high), "points": columns},
        {"name": "bank_row", "line": "horizontal", "direction": "vertical",
         "span": (die.xMin(), die.xMax()), "points": rows},
        {"name": "north_band", "line": "vertical", "direction": "horizontal",
         "span": (row_high, die.yMax()), "points": columns},
        {"name": "pass_band", "line": "vertical", "direction": "horizontal",
         "span": (die.yMin(), row_low), "points": columns},
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--level", required=True, choices=("smem_bank_group", "smem_collector"))
    parser.add_argument("--csv", required=True)
    parser.add_argument("lefs", nargs="+", help="tech LEF first, then cell and macro LEFs")
    args = parser.parse_args()

    # A failed run must not leave the last point's figures behind.
    if os.path.exists(args.csv):
        os.remove(args.csv)

    tech, block = read_design(args.def_path, args.lefs)
    die = block.getDieArea()
    if die.dx() == 0 or die.dy() == 0:
        raise MeasureError(f"{args.def_path}: no die area")
    boxes, net_count = read_guides(args.guides, tech)
    size = gcell_size(boxes, die)
    origin = (die.xMin(), die.yMin())
    shapes, macros = obstacles(block)
    cuts = define_cuts(args.level, die, macros, origin, size)
    outlines = [(inst.getBBox().xMin(), inst.getBBox().yMin(), inst.getBBox().xMax(), inst.getBBox().yMax())
                for inst in macros]
    units = tech.getDbUnitsPerMicron()

    rows = []
    for cut in cuts:
        if not cut["points"]:
            raise MeasureError(f"{cut['name']}: no gcell centre on the cut")
        totals = None
        for layer in LAYERS[cut["direction"]]:
            tech_layer = tech.findLayer(layer)
            if tech_layer.getDirection().lower() != cut["direction"]:
                raise MeasureError(f"{layer} is not {cut['direction']} in the tech LEF")
            track_list = tracks(block, layer, cut["direction"])
            capacity, demand, kept = measure(cut, layer, track_list,
                                             tech_layer.getWidth() // 2, shapes, outlines, boxes, origin, size)
            rows.append((cut, layer, summary(cut["points"], capacity, demand, kept, WINDOW * units)))
            if totals is None:
                totals = [capacity, demand]
            else:
                totals = [[a + b for a, b in zip(totals[0], capacity)],
                          [a + b for a, b in zip(totals[1], demand)]]
        if not all(totals[0]):
            raise MeasureError(f"{cut['name']}: a point with no free track on any layer")
        every = list(range(len(cut["points"])))
        rows.append((cut, "+".join(LAYERS[cut["direction"]]), summary(cut["points"], *totals, every, WINDOW * units)))

    # CSV
    notes = [
        f"# {args.level}: {net_count} routed nets, gcell {size / units:.3f} um from the guide boxes",
        "# capacity is raw DEF tracks less straps, macros and routing blockages, "
        "without the router's 0.25 reserve",
    ]
    os.makedirs(os.path.dirname(os.path.abspath(args.csv)), exist_ok=True)
    with open(args.csv, "w") as stream:
        stream.write("\n".join(notes) + "\n")
        stream.write("level,cut,layer,direction,span_um,capacity_worst,demand_worst,ratio_worst,"
                     "capacity_mean,demand_mean,ratio_mean,window_ratio,window_from_um,window_to_um\n")
        for cut, layer, figures in rows:
            span = (cut["span"][1] - cut["span"][0]) / units
            stream.write(f"{args.level},{cut['name']},{layer},{cut['direction']},{span:.3f},"
                         f"{figures['capacity_worst']},{figures['demand_worst']},{figures['ratio_worst']:.1f},"
                         f"{figures['capacity_mean']:.1f},{figures['demand_mean']:.1f},"
                         f"{figures['ratio_mean']:.1f},{figures['window_ratio']:.1f},"
                         f"{figures['window_from'] / units:.3f},{figures['window_to'] / units:.3f}\n")

    # table
    print("\n".join(notes))
    header = (f"{'cut':11} {'layer':9} {'dir':4} {'span um':>8} {'points':>6} {'worst at um':>11} "
              f"{'cap':>5} {'dem':>5} {'ratio':>7} {'cap mean':>9} {'dem mean':>9} {'ratio':>7} "
              f"{'window':>7} {'window at um':>16}")
    print(f"# window: the worst {WINDOW} um window of lines")
    print(header)
    print("-" * len(header))
    for cut, layer, figures in rows:
        span = (cut["span"][1] - cut["span"][0]) / units
        print(f"{cut['name']:11} {layer:9} {cut['direction'][0]:4} {span:8.2f} {figures['points']:6} "
              f"{figures['worst_at'] / units:11.3f} {figures['capacity_worst']:5} {figures['demand_worst']:5} "
              f"{figures['ratio_worst']:6.1f}% {figures['capacity_mean']:9.1f} {figures['demand_mean']:9.1f} "
              f"{figures['ratio_mean']:6.1f}% {figures['window_ratio']:6.1f}% "
              f"{figures['window_from'] / units:7.2f}-{figures['window_to'] / units:7.2f}")


if __name__ == "__main__":
    try:
        main()
    except MeasureError as error:
        print(f"cut_demand: {error}", file=sys.stderr)
        sys.exit(1)
