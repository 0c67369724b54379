import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--inset", type=float, default=1.0, help="distance of each feed point from the die edge, um")
args = parser.parse_args()

# The [power] table for sign-off: a feed point at each end of every met5 strap that reaches the
# west and east edges, where the chip's grid joins the block.
text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]

straps = {}
net = None
for line in special.splitlines():
    named = re.match(r"\s*- (\S+)", line)
    if named:
        net = named.group(1)
    wire = re.search(r"met5 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
    if wire:
        x0, y0, x1, y1 = (int(value) / units for value in wire.groups())
        if y0 == y1 and x0 <= die[0] and x1 >= die[2]:
            straps.setdefault(net, set()).add(y0)

west = die[0] + args.inset
east = die[2] - args.inset
print("[power]")
for net in sorted(straps):
    points = []
    for y in sorted(straps[net]):
        points += [f'["met5", {west:.2f}, {y:.2f}]', f'["met5", {east:.2f}, {y:.2f}]']
    rows = ["    " + ", ".join(points[index:index + 4]) + "," for index in range(0, len(points), 4)]
    print(f"sources.{net} = [")
    print("\n".join(rows))
    print("]")
