include = "signoff/tsg.limits.toml"
design = "design.json"

[vars]
layout = "final"

[files]
synth = "build/synth/netlist.v"
def = "build/flow/$layout.def"
gds = "build/flow/final.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "the core reset pin asserts asynchronously and releases through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.stage1", "u_reg_reset.stage2"]
modes = ["func"]
reason = "the register port reset pin asserts asynchronously and releases through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2", "u_reg_reset.stage2"]
modes = ["func"]
reason = "each domain's synchronized reset is brought into the other domain through a two-flop synchronizer and used there as a synchronous clear of the handshake flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request", "u_regport.busy", "u_regport.answer"]
reason = "the four-phase request and acknowledge levels cross through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_regport.hold_write", "u_regport.hold_addr", "u_regport.hold_wdata"]
reason = "the access fields are held in reg_clk flops from before the request rises until the acknowledge, and the core reads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regport.result"]
reason = "the read data is held in core_clk flops while the answer level is high, and the port loads it only after the synchronized answer"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["srv_pos[9]", "srv_pos[10]", "srv_pos[11]"]
reason = "the servo word's head field is not used by the base revision's access time, which has no head-switch penalty"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first placement"
