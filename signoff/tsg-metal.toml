# Revision 2 is a metal-only change of the final drop: its sources are the drop's with the patches of
# eco/metal applied, in a copy under build/metal, and its layout is the drop's finished one with spare
# cells wired in.
design = "eco/metal/design.json"

[files]
synth = "build/metal/synth/netlist.v"
def = "build/metal/flow/$layout.def"
gds = "build/metal/flow/final.gds"

# METAL-ONLY CHANGE
[frozen]
start = "build/drop/flow/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "revision 2 is made on the drop's finished layout by rewiring spare cells in metal, so every cell, fill and decap keeps its master and place, and the outline, ports and pins stay as frozen for the base"
