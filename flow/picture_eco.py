# Picture of the release 1.1 change in the routed top, drawn by KLayout:
# the whole die, with the partitions in blue, the released cells of the top
# as grey boxes and the new ones in red. The new cells stand along the whole
# top core, since each tap buffer sits at the driver of the released net that
# it taps, so each is drawn as a square of at least MARK_UM around its middle
# to be seen at this scale.
#   klayout -zz -rd layout_def=FINAL.def -rd cells=eco_cells.txt -rd lefs="..." -rd out=PNG -r picture_eco.py
import re
import pya

MARK_UM = 2.0
WIDTH_PX = 2400

sizes = {}
for lef in lefs.split():
    master = None
    with open(lef) as stream:
        for line in stream:
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                master = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and master:
                sizes[master] = (float(found.group(1)), float(found.group(2)))

added = set()
with open(cells) as stream:
    for line in stream:
        fields = line.split()
        if fields and fields[0] == "added":
            # names as the layout's, without the escapes of their brackets
            added.add(fields[1].replace("\\", ""))
if not added:
    raise RuntimeError(f"no added cell in {cells}")

dbu = None
die = None
places = []
in_components = False
with open(layout_def) as stream:
    for line in stream:
        if dbu is None:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                dbu = int(found.group(1))
        found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if found:
            die = [int(v) for v in found.groups()]
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if in_components:
            found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if found:
                name, master, x, y, orient = found.groups()
                places.append((name.replace("\\", ""), master, int(x) / dbu, int(y) / dbu, orient))

new = [p for p in places if p[0] in added]
if len(new) != len(added):
    raise RuntimeError(f"{len(added)} cells are listed as added, {len(new)} found in the layout")
missing = {p[1] for p in places} - set(sizes)
if missing:
    raise RuntimeError(f"no LEF size for {sorted(missing)[:5]}")

def box(place):
    name, master, x, y, orient = place
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    return x, y, x + w, y + h

if die is None:
    raise RuntimeError(f"no rectangular DIEAREA in {layout_def}")
left, bottom, right, top = (v / dbu for v in die)

def mark(place):
    x1, y1, x2, y2 = box(place)
    x, y = (x1 + x2) / 2, (y1 + y2) / 2
    half_w = max(x2 - x1, MARK_UM) / 2
    half_h = max(y2 - y1, MARK_UM) / 2
    return x - half_w, y - half_h, x + half_w, y + half_h

layout = pya.Layout()
layout.dbu = 0.001
cell = layout.create_cell("eco")
old_layer = layout.layer(1, 0)
new_layer = layout.layer(2, 0)
block_layer = layout.layer(3, 0)
count = 0
for place in places:
    if place[1].startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    if place[1] in ("smem_bank_group", "smem_collector"):
        layer = block_layer
    elif place[0] in added:
        continue
    else:
        layer = old_layer
    cell.shapes(layer).insert(pya.DBox(*box(place)))
    count += 1
for place in new:
    cell.shapes(new_layer).insert(pya.DBox(*mark(place)))

# The boxes go through a scratch file beside the picture, which the view
# loads; it is removed afterwards.
scratch = out + ".oas"
layout.write(scratch)
view = pya.LayoutView()
view.load_layout(scratch, False)
view.max_hier()
view.clear_layers()
for layer_index, (fill, frame) in ((3, (0xd0e8f0, 0x4080a0)), (1, (0xb0b0b0, 0x606060)), (2, (0xe02020, 0x800000))):
    props = pya.LayerPropertiesNode()
    props.source = f"{layer_index}/0"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_box(pya.DBox(left, bottom, right, top))
width = WIDTH_PX
height = int(width * (top - bottom) / (right - left))
view.save_image(out, width, height)
import os
os.remove(scratch)
print(f"ECO picture: {len(new)} new cells in red among {count} cells, {left:.1f} {bottom:.1f} {right:.1f} {top:.1f} um")
