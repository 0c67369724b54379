import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="GDS of the earlier revision")
parser.add_argument("--after", required=True, help="GDS of the later revision")
parser.add_argument("--top", required=True)
parser.add_argument("--names", required=True, help="the kit's layer properties, for the layer names")
parser.add_argument("--metal", nargs="+", required=True, help="layers that a metal-only change may draw")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# LAYER NAMES
names = {}
text = open(args.names).read()
for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<@]*)@", text):
    names.setdefault(source.strip(), name.split(" - ")[0].strip())


def read(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"FAIL {path}: no cell {args.top}")
    return layout, top


# COMPARISON
# Each layer of the two files is compared flat, by an exclusive or of its merged shapes that keeps
# the hierarchy where the two files share it. A layer differs where that leaves any area.
before, before_top = read(args.before)
after, after_top = read(args.after)
store = db.DeepShapeStore()
layers = sorted({(info.layer, info.datatype) for layout in (before, after)
                 for info in (layout.get_info(index) for index in layout.layer_indexes())})
rows = []
changed = []
for layer, datatype in layers:
    regions = []
    for layout, top in ((before, before_top), (after, after_top)):
        index = layout.find_layer(layer, datatype)
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(top.begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    area = difference.area() * before.dbu * before.dbu
    count = difference.count()
    name = names.get(f"{layer}/{datatype}", "unnamed")
    rows.append(f"{layer:4d}/{datatype:<3d} {name:20s} {'differs' if count else 'same':8s} {count:8d} {area:12.3f}")
    if count:
        changed.append(name)

# A layer outside the metal stack that differs is a change of the front end, which a metal-only
# change must not make.
front_end = [name for name in changed if name.split(".")[0] not in args.metal]
summary = f"LAYERS {len(layers)} compared, {len(changed)} differ: {' '.join(changed) if changed else 'none'}"
verdict = f"FAIL front-end layers differ: {' '.join(front_end)}" if front_end else "PASS only metal and via layers differ"
with open(args.out, "w") as out:
    out.write(f"{'layer':8s} {'name':20s} {'result':8s} {'shapes':>8s} {'area um2':>12s}\n")
    out.write("\n".join(rows) + "\n")
    out.write(summary + "\n" + verdict + "\n")
print(summary)
print(verdict)
sys.exit(1 if front_end else 0)
