#!/usr/bin/env python3
"""Keep-out beside the clock trunk for the release 1.1 change's routes.

Reads the released top's routed DEF and writes a Tcl list of thin routing
obstructions on the free tracks next to every wire of the clock trunk
(nets with the clock_trunk rule) on the layers given (M4 and M5 unless
--layers names others of M4 to M7). A track piece that a released
wire, via or strap already holds is left out, so the obstructions touch no
released shape and only keep new or rerouted wires from running beside the
trunk, where their coupling would move the partitions' clock arrivals.

With --neighbours REACH it also lists, as eco_trunk_neighbours, every other
net with a wire or via within REACH um of a wire of the trunk's nets (those
with the clock_trunk rule and the short nets of the trunk's own cells,
named trunk_*) on the same layer or the one above or below. The ECO stage
holds those that the change does not touch as they are, so that the
trunk's coupling stays that of the released top.

Usage: eco_keepout.py --def FINAL.def --tcl OUT.tcl [--summary OUT.json] [--layers M4,M5,M6,M7]
                      [--neighbours REACH]
"""

import argparse
import bisect
import json
import re
import sys

# preferred direction and track pitch in DEF units (1000 per um), from the
# kit's technology LEF; --layers picks those that are kept clear (release
# 1.1's change kept M4 and M5 alone)
PITCHES = {"M4": ("H", 48), "M5": ("V", 48), "M6": ("H", 64), "M7": ("V", 64)}
LAYERS = {}
# obstruction width across the track, from the track's centre line away from
# the trunk, so that it keeps the spacing of the trunk's wide rule; and the
# gap kept to a released shape along the track (the end-of-line rule's 40 nm
# and a half wire)
WIDTH = 4
GAP = 60
VIA = re.compile(r"VIA(\d)(\d)")


def read_nets(path, section):
    nets = {}
    inside = False
    name = None
    text = []
    with open(path) as stream:
        for line in stream:
            if line.startswith(section + " "):
                inside = True
                continue
            if inside and line.startswith("END " + section):
                break
            if not inside:
                continue
            item = line.strip()
            if item.startswith("- "):
                name = item.split()[1]
                text = [item]
            elif name is not None:
                text.append(item)
            if name is not None and item.endswith(";"):
                nets[name] = " ".join(text)
                name = None
    if not inside:
        sys.exit(f"eco_keepout: no {section} section in {path}")
    return nets


def shapes(text):
    """Wire segments (layer, x1, y1, x2, y2) and via points (metal, x, y)."""
    wires, vias = [], []
    for part in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", text)[1:]:
        tokens = re.findall(r"\bM\d+\b|\([^)]*\)|\bVIA\w*|\bRECT\b", part)
        layer = None
        prev = None
        skip = False
        for token in tokens:
            if token == "RECT":
                skip = True
                continue
            if token.startswith("("):
                values = token[1:-1].split()
                if skip:
                    skip = False
                    continue
                if len(values) not in (2, 3) or not all(v == "*" or v.lstrip("-").isdigit() for v in values[:2]):
                    continue
                x = prev[0] if values[0] == "*" else int(values[0])
                y = prev[1] if values[1] == "*" else int(values[1])
                if prev is not None and layer is not None and (x, y) != prev:
                    wires.append((layer, min(prev[0], x), min(prev[1], y), max(prev[0], x), max(prev[1], y)))
                prev = (x, y)
            elif token.startswith("VIA") or token.startswith("via"):
                match = VIA.search(token.upper())
                if match and prev is not None:
                    for metal in match.groups():
                        vias.append(("M" + metal, prev[0], prev[1]))
            elif layer is None:
                layer = token
    return wires, vias


def special_shapes(text):
    """Straps of special nets: (layer, x1, y1, x2, y2) with their width."""
    out = []
    for part in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        match = re.match(r"\s*(M\d+)\s+(\d+)", part)
        if not match:
            continue
        layer, width = match.group(1), int(match.group(2))
        points = []
        for values in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)\s*[-\d]*\s*\)", part):
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            points.append((x, y))
        for (xa, ya), (xb, yb) in zip(points, points[1:]):
            half = width // 2
            out.append((layer, min(xa, xb) - half, min(ya, yb) - half, max(xa, xb) + half, max(ya, yb) + half))
    return out


def subtract(span, taken):
    pieces = [span]
    for low, high in sorted(taken):
        next_pieces = []
        for a, b in pieces:
            if high < a or low > b:
                next_pieces.append((a, b))
                continue
            if low > a:
                next_pieces.append((a, low))
            if high < b:
                next_pieces.append((high, b))
        pieces = next_pieces
    return [(a, b) for a, b in pieces if b - a >= 2 * WIDTH]


def layer_index(layer):
    return int(layer[1:])


def trunk_neighbours(nets, trunk, reach):
    """Nets, trunk's own left out, with a wire or via within reach (DEF units)
    of a wire of the trunk on the same layer or the next one up or down."""
    guard = set(trunk) | {name for name in nets if name.startswith("trunk_")}
    bucket = 2000
    boxes = {}
    for name in sorted(guard):
        wires, vias = shapes(nets[name])
        for layer, x1, y1, x2, y2 in wires + [(layer, x, y, x, y) for layer, x, y in vias]:
            box = (x1 - reach, y1 - reach, x2 + reach, y2 + reach)
            for level in (layer_index(layer) - 1, layer_index(layer), layer_index(layer) + 1):
                for bx in range(box[0] // bucket, box[2] // bucket + 1):
                    for by in range(box[1] // bucket, box[3] // bucket + 1):
                        boxes.setdefault((level, bx, by), []).append(box)
    if not boxes:
        sys.exit("eco_keepout: the trunk's nets have no wires")
    found = []
    for name, text in nets.items():
        if name in guard:
            continue
        wires, vias = shapes(text)
        near = False
        for layer, x1, y1, x2, y2 in wires + [(layer, x, y, x, y) for layer, x, y in vias]:
            level = layer_index(layer)
            for bx in range(x1 // bucket, x2 // bucket + 1):
                for by in range(y1 // bucket, y2 // bucket + 1):
                    for gx1, gy1, gx2, gy2 in boxes.get((level, bx, by), ()):
                        if x1 <= gx2 and x2 >= gx1 and y1 <= gy2 and y2 >= gy1:
                            near = True
                            break
                    if near:
                        break
                if near:
                    break
            if near:
                break
        if near:
            found.append(name)
    return sorted(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary")
    parser.add_argument("--layers", default="M4,M5", help="layers kept clear beside the trunk, of M4 to M7")
    parser.add_argument("--neighbours", type=float, help="list the nets within this many um of the trunk's wires")
    args = parser.parse_args()
    for layer in args.layers.split(","):
        if layer not in PITCHES:
            sys.exit(f"eco_keepout: no track pitch for {layer}")
        LAYERS[layer] = PITCHES[layer]

    nets = read_nets(args.def_file, "NETS")
    specials = read_nets(args.def_file, "SPECIALNETS")
    trunk = {name for name, text in nets.items() if "NONDEFAULTRULE clock_trunk" in text}
    if not trunk:
        sys.exit("eco_keepout: no net with the clock_trunk rule")

    # track pieces that the trunk runs along, by (layer, track coordinate)
    wanted = {}
    for name in sorted(trunk):
        wires, _ = shapes(nets[name])
        for layer, x1, y1, x2, y2 in wires:
            if layer not in LAYERS:
                continue
            direction, pitch = LAYERS[layer]
            if direction == "H" and y1 == y2:
                for side in (-1, 1):
                    wanted.setdefault((layer, y1 + side * pitch, side), []).append((x1 - pitch // 2, x2 + pitch // 2))
            elif direction == "V" and x1 == x2:
                for side in (-1, 1):
                    wanted.setdefault((layer, x1 + side * pitch, side), []).append((y1 - pitch // 2, y2 + pitch // 2))

    # what every other net and strap already holds on those tracks
    taken = {(layer, track): [] for layer, track, _ in wanted}

    tracks_by_layer = {}
    for layer, track in taken:
        tracks_by_layer.setdefault(layer, []).append(track)
    for layer in tracks_by_layer:
        tracks_by_layer[layer].sort()

    def hold(layer, x1, y1, x2, y2):
        """A shape holds every wanted track within half a pitch of it."""
        if layer not in tracks_by_layer:
            return
        direction, pitch = LAYERS[layer]
        reach = pitch // 2
        low, high, along = (y1, y2, (x1 - GAP, x2 + GAP)) if direction == "H" else (x1, x2, (y1 - GAP, y2 + GAP))
        tracks = tracks_by_layer[layer]
        index = bisect.bisect_left(tracks, low - reach)
        while index < len(tracks) and tracks[index] <= high + reach:
            taken[(layer, tracks[index])].append(along)
            index += 1

    for name, text in nets.items():
        if name in trunk:
            continue
        wires, vias = shapes(text)
        for layer, x1, y1, x2, y2 in wires:
            hold(layer, x1, y1, x2, y2)
        for layer, x, y in vias:
            hold(layer, x, y, x, y)
    for text in specials.values():
        for layer, x1, y1, x2, y2 in special_shapes(text):
            hold(layer, x1, y1, x2, y2)

    rects = []
    for (layer, track, side), spans in sorted(wanted.items()):
        direction, _ = LAYERS[layer]
        low, high = sorted((track, track + side * WIDTH))
        for span in spans:
            for a, b in subtract(span, taken[(layer, track)]):
                if direction == "H":
                    rects.append((layer, a, low, b, high))
                else:
                    rects.append((layer, low, a, high, b))
    rects = sorted(set(rects))

    neighbours = None
    if args.neighbours is not None:
        neighbours = trunk_neighbours(nets, trunk, round(args.neighbours * 1000))

    with open(args.tcl, "w") as stream:
        stream.write("# Generated by scripts/eco_keepout.py from the released top's routed DEF:\n")
        stream.write(f"# {len(rects)} obstructions beside the {len(trunk)} clock-trunk nets, in DEF units (1000 per um).\n")
        stream.write("set eco_keepout {\n")
        for layer, x1, y1, x2, y2 in rects:
            stream.write(f"  {{{layer} {x1} {y1} {x2} {y2}}}\n")
        stream.write("}\n")
        if neighbours is not None:
            stream.write(f"# {len(neighbours)} nets within {args.neighbours} um of the trunk's wires, "
                         "on its layers and those above and below.\n")
            stream.write("set eco_trunk_neighbours {\n")
            for name in neighbours:
                stream.write(f"  {{{name}}}\n")
            stream.write("}\n")
    summary = {
        "trunk_nets": sorted(trunk),
        "obstructions": len(rects),
        "length_um": round(sum(max(x2 - x1, y2 - y1) for _, x1, y1, x2, y2 in rects) / 1000, 1),
    }
    if neighbours is not None:
        summary["neighbours"] = len(neighbours)
        summary["neighbour_reach_um"] = args.neighbours
    if args.summary:
        with open(args.summary, "w") as stream:
            json.dump(summary, stream, indent=1)
    print(f"eco_keepout: {summary['obstructions']} obstructions, {summary['length_um']} um, "
          f"beside {len(trunk)} trunk nets")


if __name__ == "__main__":
    main()
