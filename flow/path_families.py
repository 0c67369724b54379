#!/usr/bin/env python3
import argparse
import re
import sys
from collections import OrderedDict

# FAMILIES
# An endpoint belongs to the first family whose endpoint and startpoint patterns both match.
FAMILIES = OrderedDict([
    ("reset tree", (r"/RESET_B$|/SET_B$", r"^u_core_reset\.|^u_reg_reset\.")),
    ("port inputs", (r".", r"^[a-z_]+(\[\d+\])?$")),
    ("lanes", (r"^u_order\.lane\[\d+\]\.u_lane\.", r".")),
    ("minimum tree", (r"^u_order\.minimum_|^u_order\.best_", r".")),
    ("ordering control", (r"^u_order\.", r".")),
    ("register file read", (r"^u_regs\.rdata", r".")),
    ("register file", (r"^u_regs\.", r".")),
    ("merge loop", (r"^u_merge\.", r".")),
    ("translator", (r"^u_xlate\.", r".")),
    ("intake", (r"^u_intake\.", r".")),
    ("segment output", (r"^u_segout\.", r".")),
    ("memory inputs", (r"^u_\w+\.u_sram/", r".")),
])


# The flow's slack files give no startpoint, so only the reset tree is told by its endpoint alone
# there, and port inputs are counted with the unit that they reach.
def family(endpoint, startpoint):
    for name, (end, start) in FAMILIES.items():
        if not re.search(end, endpoint):
            continue
        if startpoint is None and name == "port inputs":
            continue
        if startpoint is None or re.search(start, startpoint):
            return name
    return "other"


parser = argparse.ArgumentParser()
parser.add_argument("--signoff", help="a sign-off timing table (sta.tsv) of one mode and corner")
parser.add_argument("--flow", help="a slack file of the flow: pin, setup and hold slack on each line")
parser.add_argument("--flow-netlist", help="the layout's DEF, to tell the flow file's endpoint pins")
parser.add_argument("--period", type=float, required=True)
parser.add_argument("--below", type=float, default=0.0, help="count endpoints with less slack than this, in ns")
args = parser.parse_args()
if bool(args.signoff) == bool(args.flow):
    sys.exit("give --signoff or --flow")

# ENDPOINTS
rows = []
if args.signoff:
    with open(args.signoff) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[:2] != ["slack", "max"]:
                continue
            if len(fields) < 7:
                sys.exit(f"cannot read {args.signoff}: {line.strip()}")
            kind, slack, endpoint, startpoint = fields[2], float(fields[4]), fields[5], fields[6]
            if kind not in ("setup", "recovery", "output_setup"):
                continue
            rows.append((endpoint, startpoint, slack))
else:
    # Endpoint pins are the data, scan and reset inputs of flops and the memories' inputs.
    flops = set()
    macros = set()
    with open(args.flow_netlist) as layout:
        for line in layout:
            found = re.match(r"\s*- (\S+) (sky130_\S+)", line)
            if not found:
                continue
            name = found.group(1).replace("\\", "")
            if re.search(r"__(s?df|dl)", found.group(2)):
                flops.add(name)
            elif "sram" in found.group(2):
                macros.add(name)
    with open(args.flow) as slacks:
        for line in slacks:
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"cannot read {args.flow}: {line.strip()}")
            pin, setup = fields[0].replace("\\", ""), fields[1]
            instance, port = pin.rsplit("/", 1)
            if setup == "inf":
                continue
            endpoint = (instance in flops and port in ("D", "SCD", "DE", "RESET_B", "SET_B")) or \
                (instance in macros and re.match(r"(addr|din|csb|web|wmask)", port))
            if endpoint:
                rows.append((pin, None, float(setup)))
    if not rows:
        sys.exit(f"no endpoint found in {args.flow}")

# TABLE
print(f"endpoints {len(rows)}, period {args.period} ns, counted below {args.below:.3f} ns")
print(f"{'family':22s} {'count':>8s} {'worst_ns':>9s} {'tns_ns':>9s}  worst endpoint")
totals = [0, 0.0]
for name in list(FAMILIES) + ["other"]:
    members = [row for row in rows if family(row[0], row[1]) == name and row[2] < args.below]
    if not members:
        continue
    worst = min(members, key=lambda row: row[2])
    tns = sum(min(row[2], 0.0) for row in members)
    totals[0] += len(members)
    totals[1] += tns
    print(f"{name:22s} {len(members):8d} {worst[2]:9.3f} {tns:9.2f}  {worst[0]}")
print(f"{'all':22s} {totals[0]:8d} {'':9s} {totals[1]:9.2f}")
