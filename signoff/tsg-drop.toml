# The final drop's sources are the base's with the patches of eco/drop applied, in a copy under build/drop.
design = "eco/drop/design.json"

[files]
synth = "build/drop/synth/netlist.v"
def = "build/drop/flow/$layout.def"
gds = "build/drop/flow/final.gds"

# OUTLINE
# The drop is placed and routed again inside the base's frozen floorplan.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the final drop keeps the base's outline, pins and pin order; its placement, clock tree and routing are redone"
