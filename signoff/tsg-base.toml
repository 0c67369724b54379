design = "design.json"

[files]
synth = "build/synth/netlist.v"
def = "build/flow/$layout.def"
gds = "build/flow/final.gds"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["srv_pos[9]", "srv_pos[10]", "srv_pos[11]"]
reason = "the servo word's head field is not used by the base revision's access time, which has no head-switch penalty"
