#!/usr/bin/env python3
import argparse
import re
import sys

PLANNED_CELLS = 36000
NETLIST_UTILIZATION = 44.0
NETLIST_TOLERANCE = 0.5   # points; the core is rounded to whole sites and rows
LAYOUT_CEILING = 48.0


def read_lef_sizes(paths):
    sizes = {}
    kinds = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "CLASS":
                    kinds[name] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    sizes[name] = float(words[1]) * float(words[3])
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, kinds


def netlist_cells(path, sizes, kinds):
    cells = 0
    cell_area = 0.0
    macro_area = 0.0
    macros = 0
    instance = re.compile(r"^\s*(sky130_\w+)\s+(\S+)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if not match:
                continue
            master = match.group(1)
            if master not in sizes:
                sys.exit(f"FAIL netlist cell {master} has no LEF size")
            if kinds.get(master, "").startswith("BLOCK"):
                macros += 1
                macro_area += sizes[master]
            else:
                cells += 1
                cell_area += sizes[master]
    return cells, cell_area, macros, macro_area


def layout_cells(path, sizes, kinds):
    rows = []
    placed_area = 0.0
    macro_area = 0.0
    fill = 0
    units = None
    in_components = False
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "ROW":
                x, y = int(words[3]), int(words[4])
                count_x, step_x = int(words[7]), int(words[11])
                rows.append((x, y, x + count_x * step_x))
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                in_components = False
            elif in_components and words[0] == "-":
                master = words[2]
                if master not in sizes:
                    sys.exit(f"FAIL layout cell {master} has no LEF size")
                kind = kinds.get(master, "")
                if kind.startswith("BLOCK"):
                    macro_area += sizes[master]
                elif kind == "CORE SPACER":
                    fill += 1
                else:
                    placed_area += sizes[master]
    if units is None or not rows:
        sys.exit(f"FAIL {path} has no UNITS or no ROW lines")
    row_height = min(y for _, y, _ in rows if y > min(y for _, y, _ in rows)) - min(y for _, y, _ in rows)
    x0 = min(row[0] for row in rows) / units
    x1 = max(row[2] for row in rows) / units
    y0 = min(row[1] for row in rows) / units
    y1 = (max(row[1] for row in rows) + row_height) / units
    return placed_area, macro_area, fill, (x1 - x0) * (y1 - y0), x1 - x0, y1 - y0


def lane_cells(counts):
    with open(counts) as table:
        for line in table:
            fields = line.split("\t")
            if fields[0] == "tsg_lane":
                return int(fields[2]) / int(fields[1])
    sys.exit(f"FAIL {counts} has no tsg_lane row")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist, before scan and layout")
    parser.add_argument("--counts", required=True, help="cells per module of that netlist")
    parser.add_argument("--floorplan", required=True, help="DEF that gives the core")
    parser.add_argument("--layout", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--frozen-outline", action="store_true",
                        help="a later revision in the base's outline: only the layout is held to its ceiling")
    args = parser.parse_args()

    sizes, kinds = read_lef_sizes(args.lef)
    cells, cell_area, macros, macro_area = netlist_cells(args.netlist, sizes, kinds)
    _, _, _, core_area, core_width, core_height = layout_cells(args.floorplan, sizes, kinds)
    placed_area, layout_macro_area, fill, layout_core, _, _ = layout_cells(args.layout, sizes, kinds)
    failures = 0

    # NETLIST
    netlist_pct = 100 * (cell_area + macro_area) / core_area
    print(f"core {core_width:.2f} x {core_height:.2f} um, {core_area:.0f} um2")
    print(f"netlist {cells} cells, {cell_area:.0f} um2, {macros} macros, {macro_area:.0f} um2")
    verdict = "PASS" if abs(netlist_pct - NETLIST_UTILIZATION) <= NETLIST_TOLERANCE else "FAIL"
    if args.frozen_outline:
        verdict = "NOTE"
    failures += verdict == "FAIL"
    print(f"{verdict} netlist utilization {netlist_pct:.2f}% against {NETLIST_UTILIZATION}% "
          f"(+-{NETLIST_TOLERANCE})")

    # LAYOUT
    if abs(layout_core - core_area) > 1.0 or abs(layout_macro_area - macro_area) > 1.0:
        print(f"FAIL layout core {layout_core:.0f} um2 or macros {layout_macro_area:.0f} um2 "
              f"differ from the floorplan's")
        failures += 1
    layout_pct = 100 * (placed_area + layout_macro_area) / layout_core
    verdict = "PASS" if layout_pct <= LAYOUT_CEILING else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict} layout utilization {layout_pct:.2f}% (cells, taps and macros, {fill} fill cells "
          f"left out) against {LAYOUT_CEILING}%")

    # CELL COUNT
    per_lane = lane_cells(args.counts)
    total = cells + macros
    verdict = "PASS" if abs(total - PLANNED_CELLS) <= per_lane else "FAIL"
    if args.frozen_outline:
        verdict = "NOTE"
    failures += verdict == "FAIL"
    print(f"{verdict} cells {total} against about {PLANNED_CELLS} ({100 * (total - PLANNED_CELLS) / PLANNED_CELLS:+.1f}%), "
          f"within one lane ({per_lane:.0f} cells)")

    print("UTILIZATION " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
