#!/usr/bin/env python3
"""Heat map of a marker or congestion report over the die and its macros, as a PNG."""

import argparse
import math
import os
import re
import struct
import sys
import zlib

import numpy

MACROS = ("fakeram7_256x32", "fakeregfile_64x64")
BBOX = re.compile(r"bbox = \(\s*(-?[\d.]+)\s*,\s*(-?[\d.]+)\s*\)\s*-\s*"
                  r"\(\s*(-?[\d.]+)\s*,\s*(-?[\d.]+)\s*\)\s+on Layer\s+(\S+)$")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")

WHITE, DIE, MACRO, FIRST_HEAT = 0, 1, 2, 3
LEVELS = 256 - FIRST_HEAT
MARGIN = 6


class InputError(Exception):
    pass


class Markers:
    def __init__(self):
        self.boxes = []
        self.weight = []
        self.layer = []
        self.kind = []
        self.weighted = False


def read_report(path, layer_filter):
    markers = Markers()
    kind = None
    weight = None
    unweighted = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text:
                continue

            if text.startswith("violation type:"):
                if kind is not None:
                    raise InputError(f"{path}:{number}: entry without a bbox before: {text!r}")
                kind = text[len("violation type:"):].strip()
                weight = None
                continue
            if kind is None:
                raise InputError(f"{path}:{number}: line outside an entry: {text!r}")

            if text.startswith("srcs:"):
                continue

            # congestion entries carry "comment: capacity:16 usage:34 congestion:18"
            if text.startswith("comment:"):
                fields = {}
                for field in text[len("comment:"):].split():
                    key, colon, value = field.partition(":")
                    if not colon or not re.fullmatch(r"-?\d+", value):
                        raise InputError(f"{path}:{number}: cannot parse comment: {text!r}")
                    fields[key] = int(value)
                if "congestion" in fields:
                    weight = fields["congestion"]
                    markers.weighted = True
                continue

            match = BBOX.match(text)
            if not match:
                raise InputError(f"{path}:{number}: cannot parse line: {text!r}")
            if weight is None:
                unweighted = unweighted or number
            layer = match.group(5)
            if layer_filter is None or layer == layer_filter:
                markers.boxes.append([float(value) for value in match.group(1, 2, 3, 4)])
                markers.weight.append(1 if weight is None else weight)
                markers.layer.append(layer)
                markers.kind.append(kind)
            kind = None

    if kind is not None:
        raise InputError(f"{path}: last entry ({kind}) has no bbox")
    if markers.weighted and unweighted:
        raise InputError(f"{path}:{unweighted}: entry without a congestion value in a congestion report")
    return markers


def macro_size(master):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise InputError("FLOW_HOME is not set, so the macro LEF can't be found")
    path = os.path.join(flow_home, "platforms", "asap7", "lef", master + ".lef")
    inside = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:2] == ["MACRO", master]:
                inside = True
            elif inside and words[:1] == ["SIZE"] and len(words) >= 4 and words[2] == "BY":
                return float(words[1]), float(words[3].rstrip(";"))
            elif inside and words[:2] == ["END", master]:
                break
    raise InputError(f"{path}: no SIZE for {master}")


def read_def(path):
    units = None
    die_points = []
    macros = []
    sizes = {}
    statement = ""
    section = None

    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue

            if section is None:
                if words[0] == "UNITS" and "MICRONS" in words:
                    units = int(words[words.index("MICRONS") + 1])
                elif words[0] == "DIEAREA":
                    section = "DIEAREA"
                elif words[0] == "COMPONENTS":
                    section = "COMPONENTS"
                    continue
            if section is None:
                continue

            # statements end at ";" and may span lines
            statement += " " + line.strip()
            if section == "COMPONENTS" and words[:2] == ["END", "COMPONENTS"]:
                break
            if not statement.rstrip().endswith(";"):
                continue
            if section == "DIEAREA":
                die_points = [(int(x), int(y)) for x, y in POINT.findall(statement)]
                section = None
            else:
                words = statement.split()
                if len(words) > 2 and words[0] == "-" and words[2] in MACROS:
                    master = words[2]
                    place = PLACEMENT.search(statement)
                    if not place:
                        print(f"{path}: {words[1]} is not placed and is not drawn", file=sys.stderr)
                    else:
                        if master not in sizes:
                            sizes[master] = macro_size(master)
                        width, height = sizes[master]
                        if place.group(3) in ("E", "W", "FE", "FW"):
                            width, height = height, width
                        x, y = int(place.group(1)), int(place.group(2))
                        macros.append((words[1], x, y, width, height))
            statement = ""

    if units is None or len(die_points) < 2:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    xs = [x / units for x, _ in die_points]
    ys = [y / units for _, y in die_points]
    die = (min(xs), min(ys), max(xs), max(ys))
    macros = [(name, x / units, y / units, x / units + width, y / units + height)
              for name, x, y, width, height in macros]
    return die, macros


def palette():
    colours = [(255, 255, 255), (0, 60, 200), (150, 150, 150)]

    # yellow to red over the first half, red to black over the second
    for level in range(LEVELS):
        fraction = level / (LEVELS - 1)
        if fraction <= 0.5:
            colours.append((255, round(255 * (1 - 2 * fraction)), 0))
        else:
            colours.append((round(255 * (2 - 2 * fraction)), 0, 0))
    return bytes(value for colour in colours for value in colour)


def png_chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))


def write_png(path, pixels, title):
    height, width = pixels.shape
    rows = numpy.zeros((height, width + 1), dtype=numpy.uint8)
    rows[:, 1:] = pixels
    data = b"\x89PNG\r\n\x1a\n"
    data += png_chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
    data += png_chunk(b"PLTE", palette())
    if title:
        data += png_chunk(b"tEXt", b"Title\x00" + title.encode("latin-1", "replace"))
    data += png_chunk(b"IDAT", zlib.compress(rows.tobytes(), 9))
    data += png_chunk(b"IEND", b"")
    with open(path, "wb") as stream:
        stream.write(data)
    return len(data)


def shares(low, high, origin, bin_size, count, span):
    """Share of every box in each of `span` bins from its first, along one axis."""
    first = numpy.clip(numpy.floor((low - origin) / bin_size).astype(int), 0, count - 1)
    length = high - low
    result = numpy.zeros((len(low), span))
    for step in range(span):
        start = origin + (first + step) * bin_size
        overlap = numpy.minimum(high, start + bin_size) - numpy.maximum(low, start)
        overlap[overlap < 1e-9] = 0
        result[:, step] = numpy.where(length > 0, overlap / numpy.where(length > 0, length, 1), step == 0)
    return first, result


def bin_grid(die, bin_size, boxes, weight, spread):
    columns = max(1, math.ceil((die[2] - die[0]) / bin_size - 1e-9))
    rows = max(1, math.ceil((die[3] - die[1]) / bin_size - 1e-9))
    grid = numpy.zeros(rows * columns)
    if not len(weight):
        return grid.reshape(rows, columns), 0

    x = (boxes[:, 0] + boxes[:, 2]) / 2
    y = (boxes[:, 1] + boxes[:, 3]) / 2
    outside = int(numpy.count_nonzero((x < die[0]) | (x >= die[2]) | (y < die[1]) | (y >= die[3])))

    # Congestion entries are gcells, which do not line up with the bins, so
    # their weight is shared out by area to avoid a striped map. Markers are
    # small and go whole to the bin of their centre.
    if spread:
        left = numpy.clip(boxes[:, 0], die[0], die[2])
        right = numpy.clip(boxes[:, 2], die[0], die[2])
        bottom = numpy.clip(boxes[:, 1], die[1], die[3])
        top = numpy.clip(boxes[:, 3], die[1], die[3])
        span = int(max(numpy.max(right - left), numpy.max(top - bottom)) / bin_size) + 2
    else:
        left = right = numpy.clip(x, die[0], die[2])
        bottom = top = numpy.clip(y, die[1], die[3])
        span = 1
    first_column, column_share = shares(left, right, die[0], bin_size, columns, span)
    first_row, row_share = shares(bottom, top, die[1], bin_size, rows, span)
    for row_step in range(span):
        for column_step in range(span):
            row = numpy.minimum(first_row + row_step, rows - 1)
            column = numpy.minimum(first_column + column_step, columns - 1)
            share = weight * row_share[:, row_step] * column_share[:, column_step]
            grid += numpy.bincount(row * columns + column, weights=share, minlength=rows * columns)
    return grid.reshape(rows, columns), outside


def hottest(grid, die, bin_size):
    row, column = numpy.unravel_index(numpy.argmax(grid), grid.shape)
    x = die[0] + column * bin_size
    y = die[1] + row * bin_size
    return grid[row, column], f"({x:.1f}, {y:.1f}) - ({x + bin_size:.1f}, {y + bin_size:.1f})"


def render(grid, die, macros, bin_size, scale):
    die_width = round((die[2] - die[0]) * scale)
    die_height = round((die[3] - die[1]) * scale)
    width, height = die_width + 2 * MARGIN, die_height + 2 * MARGIN
    pixels = numpy.full((height, width), WHITE, dtype=numpy.uint8)

    # heat cells, by log weight
    peak = grid.max()
    levels = numpy.zeros(grid.shape, dtype=numpy.uint8)
    hot = grid > 0
    if peak > 1:
        fraction = numpy.log(numpy.maximum(grid[hot], 1)) / math.log(peak)
    else:
        fraction = numpy.zeros(numpy.count_nonzero(hot))
    levels[hot] = FIRST_HEAT + numpy.round(fraction * (LEVELS - 1)).astype(numpy.uint8)
    x = (numpy.arange(die_width) + 0.5) / scale
    y = (die_height - numpy.arange(die_height) - 0.5) / scale
    column = numpy.minimum((x / bin_size).astype(int), grid.shape[1] - 1)
    row = numpy.minimum((y / bin_size).astype(int), grid.shape[0] - 1)
    pixels[MARGIN:MARGIN + die_height, MARGIN:MARGIN + die_width] = levels[numpy.ix_(row, column)]

    def to_pixel(px, py):
        return (MARGIN + round((px - die[0]) * scale),
                MARGIN + die_height - round((py - die[1]) * scale))

    def outline(x0, y0, x1, y1, colour, thickness):
        left, bottom = to_pixel(x0, y0)
        right, top = to_pixel(x1, y1)
        right, bottom = right - 1, bottom - 1
        left, right = max(left, 0), min(right, width - 1)
        top, bottom = max(top, 0), min(bottom, height - 1)
        pixels[top:top + thickness, left:right + 1] = colour
        pixels[bottom - thickness + 1:bottom + 1, left:right + 1] = colour
        pixels[top:bottom + 1, left:left + thickness] = colour
        pixels[top:bottom + 1, right - thickness + 1:right + 1] = colour

    for _, x0, y0, x1, y1 in macros:
        outline(x0, y0, x1, y1, MACRO, 2)

    # The die outline goes one pixel outside the die to keep the edge bins visible.
    outline(die[0] - 1 / scale, die[1] - 1 / scale, die[2] + 1 / scale, die[3] + 1 / scale, DIE, 1)
    return pixels


def layer_order(name):
    match = re.fullmatch(r"([MV])(\d+)", name)
    if match:
        return (int(match.group(2)), match.group(1) == "V", "")
    return (1000, False, name)


def amount(value):
    return f"{value:.0f}" if float(value).is_integer() else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="marker report (route_drc.rpt or congestion.rpt)")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--png", required=True, help="PNG to write")
    parser.add_argument("--bin", type=float, default=1.0, help="bin size in um (default 1.0)")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um (default 4)")
    parser.add_argument("--layer", help="only markers on this layer (M6, say)")
    parser.add_argument("--title", default="", help="title kept in the PNG's text chunk")
    args = parser.parse_args()
    if args.bin <= 0 or args.scale <= 0:
        parser.error("--bin and --scale must be positive")

    try:
        markers = read_report(args.report, args.layer)
        die, macros = read_def(args.def_file)
    except (InputError, OSError) as error:
        sys.exit(f"draw_markers: {error}")

    boxes = numpy.array(markers.boxes, dtype=float).reshape(-1, 4)
    weight = numpy.array(markers.weight, dtype=float)
    layer = numpy.array(markers.layer, dtype=object)
    grid, outside = bin_grid(die, args.bin, boxes, weight, markers.weighted)

    # summary
    unit = "congestion" if markers.weighted else "markers"
    if args.title:
        print(args.title)
    print(f"report {args.report}" + (f", layer {args.layer}" if args.layer else ""))
    print(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {len(macros)} macros, "
          f"{args.bin:g} um bins ({grid.shape[1]} x {grid.shape[0]})")
    print(f"total {amount(weight.sum())} {unit} in {len(weight)} entries")
    if outside:
        print(f"{outside} entries lie outside the die and are counted in the edge bins")
    if len(weight):
        peak, where = hottest(grid, die, args.bin)
        print(f"max {amount(peak)} per bin at {where} um")

        print(f"{'layer':<6} {'entries':>8} {unit:>10} {'bins':>6} {'max':>7}  at")
        for name in sorted(set(markers.layer), key=layer_order):
            chosen = layer == name
            layer_grid, _ = bin_grid(die, args.bin, boxes[chosen], weight[chosen], markers.weighted)
            peak, where = hottest(layer_grid, die, args.bin)
            print(f"{name:<6} {numpy.count_nonzero(chosen):>8} {amount(weight[chosen].sum()):>10} "
                  f"{numpy.count_nonzero(layer_grid):>6} {amount(peak):>7}  {where}")

        kinds = {}
        for kind, value in zip(markers.kind, markers.weight):
            kinds[kind] = kinds.get(kind, 0) + value
        print("by type: " + ", ".join(f"{kind} {amount(value)}" for kind, value
                                      in sorted(kinds.items(), key=lambda item: -item[1])))

    pixels = render(grid, die, macros, args.bin, args.scale)
    size = write_png(args.png, pixels, args.title)
    print(f"wrote {args.png} ({pixels.shape[1]} x {pixels.shape[0]} px, {size // 1024} kB)")


if __name__ == "__main__":
    main()
