import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--design", required=True, help="expected top cell")
parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
parser.add_argument("--layer-names", help="KLayout layer properties, for the layers that the map leaves out")
parser.add_argument("--lef", help="the level's abstract, whose SIZE the top cell must match")
parser.add_argument("--blocks", nargs="*", default=[], help="cells that must be placed under the top cell")
arguments = parser.parse_args()

for path in [arguments.gds, arguments.tech] + [path for path in (arguments.lef, arguments.layer_names) if path]:
    if not os.path.isfile(path):
        sys.exit(f"READBACK FAIL missing file {path}")

# LAYER NAMES
with open(arguments.tech) as handle:
    maps = [text for text in re.findall(r"layer_map\(([^)]*)\)", handle.read()) if text]
names = {}
for entry in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", maps[0] if maps else ""):
    names[(int(entry[1]), int(entry[2]))] = entry[0]
if not names:
    sys.exit(f"READBACK FAIL no layer map in {arguments.tech}")
if arguments.layer_names:
    with open(arguments.layer_names) as handle:
        properties = handle.read()
    for name, layer, datatype in re.findall(r"<name>\s*\d+\s*/\s*\d+\s+([^<]*?)\s*</name>\s*<source>(\d+)/(\d+)@",
                                            properties):
        names.setdefault((int(layer), int(datatype)), name)

# LAYOUT
layout = db.Layout()
layout.read(arguments.gds)
tops = [cell for cell in layout.top_cells()]
if len(tops) != 1 or tops[0].name != arguments.design:
    sys.exit(f"READBACK FAIL top cells {[cell.name for cell in tops]}, expected {arguments.design}")
top = tops[0]
box = top.dbbox()
print(f"READBACK GDS {os.path.basename(arguments.gds)}: top cell {top.name}, "
      f"{box.width():.3f} x {box.height():.3f} um at ({box.left:.3f}, {box.bottom:.3f}), "
      f"database unit {layout.dbu} um")

# CELLS
cells = {}
for index in top.called_cells():
    cell = layout.cell(index)
    cells[cell.name] = cell
instances = {}
for instance in top.each_inst():
    name = instance.cell.name
    instances[name] = instances.get(name, 0) + 1
empty = sorted(name for name, cell in cells.items() if cell.is_empty())
print(f"READBACK GDS cells: {len(cells)} below the top cell, {sum(instances.values())} placed in it "
      f"({len(instances)} kinds); empty: {', '.join(empty) if empty else 'none'}")
for name in arguments.blocks:
    if name not in instances:
        sys.exit(f"READBACK FAIL {name} is not placed in {top.name}")
    cell = cells[name]
    placements = []
    for instance in top.each_inst():
        if instance.cell.name == name:
            trans = instance.dcplx_trans
            placements.append(f"({trans.disp.x:.3f}, {trans.disp.y:.3f}) {trans.angle:.0f} deg"
                              f"{' mirrored' if trans.is_mirror() else ''}")
    size = "no shapes" if cell.is_empty() else f"{cell.dbbox().width():.3f} x {cell.dbbox().height():.3f} um"
    print(f"READBACK GDS block {name}: {instances[name]} placed, {size}, origins {'; '.join(sorted(placements))}")

# LAYERS
# Shapes are counted in the top cell and in every cell below it, once per cell.
rows = []
unnamed = []
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    count = top.shapes(layer_index).size()
    for cell in cells.values():
        count += cell.shapes(layer_index).size()
    if count == 0:
        continue
    name = names.get((info.layer, info.datatype))
    if name is None:
        unnamed.append(f"{info.layer}/{info.datatype}")
    rows.append((info.layer, info.datatype, name or "?", count))
rows.sort()
print(f"READBACK GDS layers: {len(rows)} with shapes")
for layer, datatype, name, count in rows:
    print(f"  {layer}/{datatype} {name} {count} shapes")
if unnamed:
    print(f"READBACK GDS layers outside the kit's layer map: {', '.join(unnamed)}")

# OUTLINE AGAINST THE ABSTRACT
if arguments.lef:
    with open(arguments.lef) as handle:
        match = re.search(rf"MACRO\s+{arguments.design}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read(), re.S)
    if not match:
        sys.exit(f"READBACK FAIL no SIZE for {arguments.design} in {arguments.lef}")
    width, height = float(match.group(1)), float(match.group(2))
    if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
        print(f"READBACK GDS note: the top cell's shapes span {box.width():.3f} x {box.height():.3f} um, "
              f"the abstract is {width:.3f} x {height:.3f} um")
    else:
        print(f"READBACK GDS outline matches the abstract, {width:.3f} x {height:.3f} um")
print("READBACK GDS DONE")
