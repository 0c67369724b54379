# Pertuis-TSG 80 MHz speed grade: sign-off limits, from the specification's targets.
# The speed grade has revision 2's function, re-implemented in the base's outline. Every bar is the
# 75 MHz part's except the core clock and the memories' power, which scales with the clock.

kind = "block"
kit = "sky130hd"
cells = 72000                       # ceiling: twice the planned 36,000 cells

[limits]
ir_drop_pct = 3.0                   # static drop per rail

[routing]
top_layer = "met4"                  # signals on met1 to met4
top_supply_layer = "met5"           # power grid on met4 and met5

[power]
# 5 mW per memory at 75 MHz, scaled to 80 MHz (5.33 mW) and rounded up.
macro_mw = { sky130_sram_1kbyte_1rw1r_32x256_8 = 5.4, sky130_sram_2kbyte_1rw1r_32x512_8 = 5.4 }

# CLOCKS
# 80 MHz core clock and 25 MHz register port clock, asynchronous to each other.
# Scan shift runs every clock at 25 MHz.

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# PORTS
# Every port is driven and loaded as a neighbouring block's buffer would. The neighbours' delays are
# the 75 MHz part's in nanoseconds: the same blocks drive and take these ports at the faster clock.

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15.0

# Host protocol engine, north edge: commands in, cmd_ready out.
[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

# Servo controller, west edge.
[[timing.port]]
name = ["srv_*"]
modes = ["func"]
input_ns = [0.0, 6.7]

# Disk formatter, south edge: segments out, seg_ready in.
[[timing.port]]
name = ["seg_*"]
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

# Firmware register port, east edge, on reg_clk.
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Scan ports: 40% of the period each way, as the tester's 16 ns at 25 MHz.
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every other port in scan shift, at the tester's 25 MHz.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# THROUGHPUT
# Figures printed by the bench's sustained workload run (FIGURE lines).

[[goal]]
figure = "bench_track_segment_rate"   # segments per cycle within a track, seg_ready held high
min = 1.0

[[goal]]
figure = "bench_track_segments"       # segments counted in those within-track runs
min = 2000

[[goal]]
figure = "bench_lanes"                # lane count read from the capability register
min = 4
max = 12

[[goal]]
figure = "rerank_passes_cover_queue"  # passes times lanes reach all 32 entries
value = "bench_rerank_passes * bench_lanes"
min = 32

[[goal]]
figure = "rerank_passes_minimal"      # no pass more than the 32 entries need
value = "(bench_rerank_passes - 1) * bench_lanes"
max = 31

[[goal]]
figure = "rerank_margin_cycles"       # bound: 9 cycles from a servo word, plus one per pass
value = "9 + bench_rerank_passes - bench_rerank_cycles"
min = 0

# OUTLINE
# The 75 MHz part's: a 3.5:1 die of 3,969.98 x 1,134.24 um, long edges north and south, so that
# the speed grade drops into the same place in the chip.

[[goal]]
figure = "die_area_um2"
min = 4502000.0
max = 4503800.0
