#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

# UNITS
# A cell belongs to the unit that its hierarchical name starts with. Cells that the layout added
# under names of their own (buffers, taps, spares) are counted apart.
UNITS = [
    (r"u_order\.lane\[(\d+)\]\.", lambda found: f"lane {found.group(1)}"),
    (r"u_order\.point\[", lambda found: "curve registers"),
    (r"u_order\.", lambda found: "ordering control"),
    (r"u_(ext|zone|slip|split)\w*\.", lambda found: "memory channels"),
    (r"u_(\w+?)\.", lambda found: found.group(1)),
    (r"spare_", lambda found: "spares"),
]
SKIP = re.compile(r"__(tapvpwrvgnd|decap|fill|diode)")


def quantile(values, share):
    values = sorted(values)
    return values[min(len(values) - 1, int(share * len(values)))]


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True)
args = parser.parse_args()

units = defaultdict(list)
scale = None
with open(args.layout) as layout:
    for line in layout:
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = float(line.split()[3])
        found = re.match(r"\s*- (\S+) (sky130_fd_sc_hd__\S+) .*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if not found or SKIP.search(found.group(2)):
            continue
        name = found.group(1).replace("\\", "")
        unit = "added by the layout"
        for pattern, label in UNITS:
            match = re.match(pattern, name)
            if match:
                unit = label(match)
                break
        units[unit].append((float(found.group(4)), float(found.group(5))))
if scale is None or not units:
    sys.exit(f"cannot read {args.layout}")

print(f"{'unit':22s} {'cells':>6s} {'x_5%':>7s} {'x_50%':>7s} {'x_95%':>7s} {'y_5%':>7s} {'y_50%':>7s} {'y_95%':>7s}")
for unit in sorted(units, key=lambda name: quantile([x for x, _ in units[name]], 0.5)):
    xs = [x / scale for x, _ in units[unit]]
    ys = [y / scale for _, y in units[unit]]
    print(f"{unit:22s} {len(xs):6d} {quantile(xs, 0.05):7.0f} {quantile(xs, 0.5):7.0f} {quantile(xs, 0.95):7.0f} "
          f"{quantile(ys, 0.05):7.0f} {quantile(ys, 0.5):7.0f} {quantile(ys, 0.95):7.0f}")
