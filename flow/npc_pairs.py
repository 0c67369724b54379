#!/usr/bin/env python3
"""Lists the cells whose n-implant breaks npc.2 when they abut, and the layout's abutting pairs of them."""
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
placed = []
in_components = False
with open(args.def_file) as handle:
    for line in handle:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                used[match.group(2)] += 1
            position = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if match and position:
                placed.append((int(position.group(2)), int(position.group(1)), match.group(2),
                               position.group(3) in ("FN", "S"), match.group(1)))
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
    shapes[(name, False)] = (region, width)
    shapes[(name, True)] = (region.transformed(db.Trans(db.Trans.M90, width, 0)), width)

# ABUTTED PAIRS
# A row's cells share their vertical orientation, so only the mirror about the vertical axis varies.
pairs = collections.Counter()
breaking = set()
for (left, left_flip), (left_region, left_width) in shapes.items():
    for (right, right_flip), (right_region, _) in shapes.items():
        merged = (left_region + right_region.moved(left_width, 0)).merged()
        if not merged.space_check(NPC_SPACE_DBU).is_empty():
            pairs[tuple(sorted((left, right)))] += 1
            breaking.add((left, left_flip, right, right_flip))

for (first, second), orientations in sorted(pairs.items()):
    print(f"PAIR {first} {second} {orientations} orientations, {used[first]} and {used[second]} in the layout")
members = collections.Counter(name for pair in pairs for name in pair)
for name, count in members.most_common():
    print(f"CELL {name} in {count} pairs, {used[name]} in the layout")
print(f"{len(pairs)} pairs of {len(shapes) // 2} masters with implant break npc.2 when abutted")

# ABUTTING IN THE LAYOUT
# A listing to find a marker's cells by; the rule itself is judged by sign-off's DRC.
# DEF units are taken as the GDS database units (1 nm), as in the flow's DEF.
widths = {name: width for (name, _), (_, width) in shapes.items()}
placed.sort()
abutting = 0
for left, right in zip(placed, placed[1:]):
    if left[0] != right[0] or left[2] not in widths:
        continue
    if left[1] + widths[left[2]] == right[1] and (left[2], left[3], right[2], right[3]) in breaking:
        abutting += 1
        print(f"ABUT {left[4]} ({left[2]}) and {right[4]} ({right[2]}) at x {right[1] / 1000:.2f} y {right[0] / 1000:.2f} um")
print(f"{abutting} abutting pairs of them in {args.def_file}")
