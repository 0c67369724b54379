import re
import sys
from collections import defaultdict

report, table = sys.argv[1], sys.argv[2]
macros = ("sky130_sram_",)

blocks = {}
name = None
for line in open(report):
    header = re.match(r"=== (.+?) ===", line)
    if header:
        name = header.group(1)
        blocks[name] = {"cells": 0, "area": 0.0, "macros": 0, "children": []}
        continue
    if name is None or name == "design hierarchy":
        continue
    row = re.match(r"\s+(\d+)\s+(\S+)\s+(\S+)\s*$", line)
    if not row:
        continue
    count, area, kind = int(row.group(1)), row.group(2), row.group(3)
    if kind in ("ports", "cells", "submodules", "bits"):
        continue
    if area == "-":
        blocks[name]["children"].append((count, kind))
    elif kind.startswith(macros):
        blocks[name]["macros"] += count
    else:
        blocks[name]["cells"] += count
        blocks[name]["area"] += float(area)
blocks.pop("design hierarchy", None)

children = {child for block in blocks.values() for _, child in block["children"]}
tops = [block for block in blocks if block not in children]
if len(tops) != 1:
    sys.exit(f"{report}: expected one top module, found {tops}")

units = defaultdict(lambda: {"instances": 0, "cells": 0, "area": 0.0, "macros": 0})
def walk(module, copies):
    unit = units[re.sub(r"(\$\d+|__[0-9a-f]{8})$", "", module)]
    unit["instances"] += copies
    unit["cells"] += copies * blocks[module]["cells"]
    unit["area"] += copies * blocks[module]["area"]
    unit["macros"] += copies * blocks[module]["macros"]
    for count, child in blocks[module]["children"]:
        walk(child, copies * count)
walk(tops[0], 1)

total_cells = sum(unit["cells"] for unit in units.values())
total_area = sum(unit["area"] for unit in units.values())
total_macros = sum(unit["macros"] for unit in units.values())
with open(table, "w") as out:
    out.write("module\tinstances\tcells\tarea_um2\n")
    for module in sorted(units, key=lambda m: -units[m]["cells"]):
        unit = units[module]
        out.write(f"{module}\t{unit['instances']}\t{unit['cells']}\t{unit['area']:.1f}\n")
    out.write(f"total\t-\t{total_cells}\t{total_area:.1f}\n")
    out.write(f"macros\t-\t{total_macros}\t-\n")
print(open(table).read(), end="")
