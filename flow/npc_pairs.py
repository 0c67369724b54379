#!/usr/bin/env python3
"""Lists the pairs of cells of a layout that break npc.2 when they abut in a row."""
import argparse
import collections
import re

import klayout.db as db

NPC = (95, 20)
BOUNDARY = (236, 0)
NPC_SPACE_DBU = 270

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True, help="the cell library's GDS")
parser.add_argument("--def", dest="def_file", required=True, help="a placed or routed DEF")
args = parser.parse_args()

# USED MASTERS
used = collections.Counter()
in_components = False
with open(args.def_file) as handle:
    for line in handle:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if match:
                used[match.group(1)] += 1
if not used:
    raise SystemExit(f"FAIL no components read from {args.def_file}")

# IMPLANT SHAPES
layout = db.Layout()
layout.read(args.gds)
npc = layout.layer(*NPC)
boundary = layout.layer(*BOUNDARY)
shapes = {}
for name in used:
    cell = layout.cell(name)
    if cell is None:
        continue
    region = db.Region(cell.begin_shapes_rec(npc)).merged()
    if region.is_empty():
        continue
    width = cell.bbox_per_layer(boundary).width()
    shapes[(name, "R0")] = (region, width)
    shapes[(name, "MY")] = (region.transformed(db.Trans(db.Trans.M90, width, 0)), width)

# ABUTTED PAIRS
# A row's cells share their vertical orientation, so only the mirror about the vertical axis varies.
pairs = collections.Counter()
for (left, left_orient), (left_region, left_width) in shapes.items():
    for (right, right_orient), (right_region, _) in shapes.items():
        merged = (left_region + right_region.moved(left_width, 0)).merged()
        if not merged.space_check(NPC_SPACE_DBU).is_empty():
            pairs[tuple(sorted((left, right)))] += 1

for (first, second), orientations in sorted(pairs.items()):
    print(f"PAIR {first} {second} {orientations} orientations, {used[first]} and {used[second]} in the layout")
members = collections.Counter(name for pair in pairs for name in pair)
for name, count in members.most_common():
    print(f"CELL {name} in {count} pairs, {used[name]} in the layout")
print(f"{len(pairs)} pairs of {len(shapes) // 2} masters with implant break npc.2 when abutted")
