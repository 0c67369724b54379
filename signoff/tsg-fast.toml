# The 80 MHz speed grade: revision 2's function laid out again from RTL in the base's outline. Its
# sources are revision 2's with the patches of eco/fast applied, in a copy under build/fast. The
# layout folder is a variable so that another revision's layout can be timed at this clock.
name = "tsg-fast"
include = ["signoff/tsg-fast.limits.toml"]
design = "eco/fast/design.json"

[vars]
rev = "fast"
layout = "final"
layout_dir = "build/fast/flow"

[files]
synth = "build/fast/synth/netlist.v"
def = "$layout_dir/$layout.def"
gds = "$layout_dir/final.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"   # run-time copy with gate areas on the inputs

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"   # run-time copy with gate areas on the inputs

# DIRECTED TESTS
# The directed bench takes its core period from +core_ns and does not read the +period_ns that the
# sign-off adds.
[[extra_bench]]
top = "directed_tb"
files = [
    "build/fast/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
    "build/fast/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
    "checks/directed_tb.sv",
]
timescale = "1ns/1ps"
plusargs = [
    "+test=port_request +core_ns=12.5",
    "+test=port_request +functional +core_ns=12.5",
    "+test=band_cylinder +core_ns=12.5",
]

[[mode]]
name = "func"
sdc = ["constraints/func_fast.sdc"]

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

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first placement"

# MEMORY PINS
[[timing.macro_pin]]
name = ["u_*.u_sram/addr0*", "u_*.u_sram/addr1*", "u_*.u_sram/wmask0*"]
reason = "the memories' typical view limits the address and mask inputs to a 0.04 ns slew, which no cell of the kit can drive into a pin, so these pins are held to the SDC's limit instead"

# POWER
# The chip's grid joins the block at the ends of the met5 straps on the west and east edges, one
# micron inside the die. The points follow the outline: make power-sources prints them anew.
[power]
sources.VGND = [
    ["met5", 1.00, 44.95], ["met5", 3968.98, 44.95], ["met5", 1.00, 112.95], ["met5", 3968.98, 112.95],
    ["met5", 1.00, 180.95], ["met5", 3968.98, 180.95], ["met5", 1.00, 248.95], ["met5", 3968.98, 248.95],
    ["met5", 1.00, 316.95], ["met5", 3968.98, 316.95], ["met5", 1.00, 384.95], ["met5", 3968.98, 384.95],
    ["met5", 1.00, 452.95], ["met5", 3968.98, 452.95], ["met5", 1.00, 520.95], ["met5", 3968.98, 520.95],
    ["met5", 1.00, 588.95], ["met5", 3968.98, 588.95], ["met5", 1.00, 656.95], ["met5", 3968.98, 656.95],
    ["met5", 1.00, 724.95], ["met5", 3968.98, 724.95], ["met5", 1.00, 792.95], ["met5", 3968.98, 792.95],
    ["met5", 1.00, 860.95], ["met5", 3968.98, 860.95], ["met5", 1.00, 928.95], ["met5", 3968.98, 928.95],
    ["met5", 1.00, 996.95], ["met5", 3968.98, 996.95], ["met5", 1.00, 1064.95], ["met5", 3968.98, 1064.95],
]
sources.VPWR = [
    ["met5", 1.00, 48.35], ["met5", 3968.98, 48.35], ["met5", 1.00, 116.35], ["met5", 3968.98, 116.35],
    ["met5", 1.00, 184.35], ["met5", 3968.98, 184.35], ["met5", 1.00, 252.35], ["met5", 3968.98, 252.35],
    ["met5", 1.00, 320.35], ["met5", 3968.98, 320.35], ["met5", 1.00, 388.35], ["met5", 3968.98, 388.35],
    ["met5", 1.00, 456.35], ["met5", 3968.98, 456.35], ["met5", 1.00, 524.35], ["met5", 3968.98, 524.35],
    ["met5", 1.00, 592.35], ["met5", 3968.98, 592.35], ["met5", 1.00, 660.35], ["met5", 3968.98, 660.35],
    ["met5", 1.00, 728.35], ["met5", 3968.98, 728.35], ["met5", 1.00, 796.35], ["met5", 3968.98, 796.35],
    ["met5", 1.00, 864.35], ["met5", 3968.98, 864.35], ["met5", 1.00, 932.35], ["met5", 3968.98, 932.35],
    ["met5", 1.00, 1000.35], ["met5", 3968.98, 1000.35], ["met5", 1.00, 1068.35], ["met5", 3968.98, 1068.35],
]

# OUTLINE
# The speed grade is placed and routed again inside the base's frozen floorplan.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade keeps the base's outline, pins and pin order; its placement, clock tree and routing are made afresh at 80 MHz"
