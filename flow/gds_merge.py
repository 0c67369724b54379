import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--map", required=True, help="the kit's LEF and DEF layer map")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# READ THE DEF
# LEF paths are made absolute, since relative ones count from the DEF's folder and a missing LEF
# costs the signal vias with only a warning.
options = db.LoadLayoutOptions()
options.lefdef_config.map_file = os.path.abspath(args.map)
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.dbu = 0.001
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds merge: no cell {args.top} in {args.def_file}")

# CELL LAYOUTS
# The abstracts from LEF are emptied and filled from the kit's GDS, which is read into the same
# layout so that cells meet by name. Vias made from the DEF keep their shapes.
abstracts = set()
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
        continue
    abstracts.add(cell.name)
    cell.clear()
for path in args.gds:
    layout.read(path)

merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(args.top)
merged_top.copy_tree(top)

empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty() and cell.name in abstracts)
if empty:
    sys.exit("gds merge: no layout for " + ", ".join(empty))

# PIN SHAPES
# The block's pins are streamed on the pin datatype alone. A copy on the drawing datatype lets the
# wires of the level above end on them.
copied = 0
for layer_index in merged.layer_indexes():
    info = merged.get_info(layer_index)
    if info.datatype != 16 or not 68 <= info.layer <= 72:
        continue
    drawing = merged.layer(info.layer, 20)
    shapes = merged_top.shapes(layer_index)
    for shape in shapes.each(db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths):
        merged_top.shapes(drawing).insert(shape)
        copied += 1

merged.write(args.out)
print(f"GDS {args.out}: {merged.cells()} cells, {len(abstracts)} taken from the kit, {copied} pin shapes copied to the drawing datatype")
