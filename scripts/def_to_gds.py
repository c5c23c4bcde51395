import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--design", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--block-gds", nargs="*", default=[])
parser.add_argument("--allow-empty", default="")
parser.add_argument("--out", required=True)
parser.add_argument("--image")
arguments = parser.parse_args()

# INPUTS
# Every LEF and GDS is given whole and must exist. The technology file counts
# a relative LEF path from the DEF's folder and skips a LEF that it cannot
# find without an error: a relative path to the engine's LEF once left the
# engine's size unknown, and every mirrored engine of the top stood 77.76 um
# west of its place in the GDS.
missing = 0
for group in ("lef", "gds", "block_gds"):
    paths = [os.path.abspath(path) for path in getattr(arguments, group)]
    for path in paths:
        if not os.path.isfile(path):
            print(f"error: missing {group.replace('_', '-')} file {path}")
            missing += 1
    setattr(arguments, group, paths)
if missing:
    sys.exit(f"{missing} input files missing, no GDS written")

# DEF
# LEF paths are given whole, since the technology file counts its own from
# the DEF's folder and would lose the vias without an error.
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.read_lef_with_def = False

# Placement blockages are no layout. Those over the L2 bus columns stood on
# layer 31/0 up to 2.784 um beyond the top's north and south edges.
options.lefdef_config.produce_placement_blockages = False
layout = db.Layout()
layout.read(arguments.def_file, options)
top_index = layout.cell(arguments.design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# CELL LAYOUTS
# A block's GDS holds the library cells too, so it replaces cells of the same
# name rather than adding a second copy of their shapes.
for gds in arguments.gds:
    layout.read(gds)
block_options = db.LoadLayoutOptions()
block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in arguments.block_gds:
    layout.read(gds, block_options)

# TOP CELL ONLY
output = db.Layout()
output.dbu = layout.dbu
top = output.create_cell(arguments.design)
top.copy_tree(layout.cell(arguments.design))

errors = 0
allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
for cell in output.each_cell():
    if cell.is_empty() and cell.name != arguments.design:
        if allowed and allowed.match(cell.name):
            print(f"empty cell {cell.name} allowed")
        else:
            print(f"error: cell {cell.name} has no layout")
            errors += 1
    if cell.name != arguments.design and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"{errors} errors, no GDS written")

# The GDS is written without time stamps, so that the same layout gives the
# same file and a sign-off run of a level still matches its GDS once the file
# is written again.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
output.write(arguments.out, save_options)
print(f"wrote {arguments.out}: {sum(1 for _ in output.each_cell())} cells")

# IMAGE
if arguments.image:
    import klayout.lay as lay

    view = lay.LayoutView()
    view.load_layout(arguments.out)
    view.load_layer_props(arguments.tech.replace(".lyt", ".lyp"))
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.zoom_fit()
    box = top.dbbox()
    width = 400
    height = max(100, int(width * box.height() / box.width()))
    view.save_image(arguments.image, width, height)
    print(f"wrote {arguments.image}")
