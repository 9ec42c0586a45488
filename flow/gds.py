# GDS of a routed level, streamed in KLayout:
#   klayout -zz -rd design=NAME -rd def=FINAL.def -rd out=FINAL.gds -rd lyt=TECH.lyt
#     -rd lefs="TECH.lef CELLS.lef ..." -rd cells="GDS ..." [-rd blocks="GDS ..."] -r flow/gds.py
# cells are the kit's cell libraries, blocks the GDS of hardened partitions.

import re
import sys

import pya

# Macros without a layout stay empty and are judged as black boxes.
EMPTY_ALLOWED = re.compile(r"fake(ram|regfile).*")


def argument(name, default=""):
    return globals().get(name, default)


def read_routed_def(path, technology, lefs):
    # The platform's technology names its LEF relative to the DEF, which
    # loses the vias of a DEF from another folder, so the LEFs are given here.
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    layout = pya.Layout()
    layout.read(path, options)
    return layout


def main():
    design = argument("design")
    technology = pya.Technology()
    technology.load(argument("lyt"))
    layout = read_routed_def(argument("def"), technology, argument("lefs").split())
    top = layout.cell(design)

    # cell placeholders from the DEF
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # The partitions' GDS hold the kit's cells again, identical to the kit's
    # own, so a cell read twice replaces its first copy instead of doubling.
    options = pya.LoadLayoutOptions()
    options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
    for path in argument("cells").split() + argument("blocks").split():
        layout.read(path, options)

    # Pin shapes of the level's own ports stand on the pin datatype alone.
    # They are copied onto the drawn metal, so that wires of the level
    # above meet metal at the partition's edge.
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == 251 and 19 <= info.layer <= 90:
            drawn = layout.layer(info.layer, 0)
            top.shapes(drawn).insert(top.shapes(index))
            copied += top.shapes(index).size()
    print(f"pin shapes copied onto drawn metal: {copied}")

    # keep only the tree under the top cell
    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(design).copy_tree(top)
    errors = 0
    for cell in result.each_cell():
        if cell.is_empty() and cell.name != design:
            if EMPTY_ALLOWED.match(cell.name):
                print(f"no layout for {cell.name}, kept as a black box")
            else:
                print(f"ERROR: no layout for {cell.name}")
                errors += 1
    # Without dates in the library and structure headers, the same layout
    # gives the same bytes, so that runs which read this GDS stay current.
    save = pya.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    result.write(argument("out"), save)
    return errors


sys.exit(1 if main() else 0)
