Pertuis-TSG specification
=========================

Pertuis-TSG sits between the host protocol engine and the disk formatter of a nearline
drive controller. It queues up to 32 tagged commands, translates each into physical
extents, ranks the queued commands by access time on every servo wedge, and cuts the
chosen command into track segments for the formatter. The core runs at 75 MHz
(13.333 ns) at ss, 1.60 V, 100 C on sky130hd cells. Firmware loads the tables and reads
status through a 25 MHz register port that is asynchronous to the core.

The ports, formats, registers and cycle timing are given in the interface note
(Pertuis-TSG interface). This note covers how the block is built: units, memories,
pipelines, clocks, resets, scan, floorplan and power grid.

Data flow
---------

- Intake takes a command from the host port into a two-entry skid buffer and an
  eight-entry command FIFO. It checks parity, count and the tag, and marks the tag in
  use.
- The translator pops a command, maps its first block through the slip list and the
  zone table, divides the band offset by the sectors per track with a radix-2 divider,
  and writes up to eight 64-bit extents for the tag into the extent store. It then hands
  the target position (cylinder, head, wedge) to the ordering unit.
- The ordering unit keeps the 32 target positions in registers and ranks them on every
  servo word and after every queue change. Each pass feeds one entry to each of the
  LANES evaluator lanes, and a minimum tree keeps the least access time.
- The merge engine takes the offered choice when its current command ends, reads the
  tag's extents, and walks each one along its tracks. The zone's split points are loaded
  into registers at each extent start, and slip runs arrive through a six-entry prefetch
  FIFO fed by a streaming read. Every cycle it cuts one segment.
- Segments leave through a four-entry output FIFO and the port register.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - tsg_top
     - ports and unit instances, no logic
   * - tsg_intake
     - port flops, skid buffer, parity, tag check, command FIFO, tags in use
   * - tsg_xlate, tsg_divider
     - slip and zone searches, band capacity, divider, extents, target position,
       port-1 muxes of the zone table and slip list
   * - tsg_order, tsg_lane
     - target table, pass sequencer, LANES evaluator lanes, minimum tree, seek-curve
       registers, choice
   * - tsg_servo
     - servo port flops beside the lanes
   * - tsg_merge, tsg_prefetch
     - extent walk, segment cut, split-point registers, slip stream and FIFO
   * - tsg_segout
     - output FIFO and port register, tag release
   * - tsg_regs
     - register file, table writes, read-back
   * - tsg_regport
     - reg_clk handshake and reset crossings
   * - tsg_sync, tsg_reset_sync, tsg_clkgate
     - synchronizer, reset synchronizer and clock gate wrappers
   * - tsg_sram_256x32, tsg_sram_512x32
     - SRAM wrappers with their read-data capture flops

LANES (4 to 12) is the sizing parameter of tsg_top. Every lane shortens a rank, so the
cell count moves with function. The capability register reports LANES and the number of
passes.

Memories
--------

All seven memories are the kit's 1RW+1R macros. Both ports of each run on core_clk.
Port 0 only writes and port 1 only reads. Read data comes after the falling edge and is
captured by flops in the wrapper, beside the macro's pins, at the next rising edge. A
read therefore returns its data two edges after the flop that launched the address.

.. list-table::
   :header-rows: 1

   * - Table
     - Instances
     - Macro
     - Words
     - Port 0
     - Port 1
   * - Extent store
     - u_ext_lo, u_ext_hi
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 256 x 64, {tag, extent}
     - translator
     - merge engine
   * - Zone table
     - u_zone_lo, u_zone_hi
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 256 x 64, {head, zone}
     - firmware
     - merge engine, translator, read-back
   * - Slip list
     - u_slip_lo, u_slip_hi
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 512 x 64
     - firmware
     - merge engine, translator, read-back
   * - Split patterns
     - u_split
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 512 x 32, {zone, point}
     - firmware
     - merge engine, read-back

The merge engine has priority on every shared port and never waits. The translator
searches in the cycles that the merge engine leaves free, and read-back is served only
while the block is halted and empty, when nothing else reads.

Extent word
~~~~~~~~~~~

The extent store is internal. Each tag has eight slots at {tag, index}.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - blocks in the extent
   * - 27:16
     - first sector on the first track
   * - 43:28
     - track index within the band
   * - 51:44
     - band (zone table index 32 x head + zone)
   * - 61:52
     - first slip entry after the extent's first physical sector, 0 to 512
   * - 62
     - last extent of the command
   * - 63
     - write

The merge engine reads the band's zone entry to get the cylinder (band cylinder plus
track index) and the track's first physical sector (band start plus track index times
SPT). Slip runs are turned into track-local sectors by subtracting that sector as they
enter the prefetch FIFO, so the loop compares 12-bit values only.

Merge loop
----------

Current sector, remaining blocks, SPT, the slip FIFO's head and the next three split
points sit in flops. Every cycle the loop compares the extent end, the track end, the
next split point and the next slip run, cuts the segment at the nearest, and consumes
every boundary equal to the cut in the same cycle. A cut at a slip run skips the whole
run, and split points inside the run or right after it are consumed with it, up to three
in one cycle. Only a run that holds three or more split points can pause the loop, for
at most five cycles.

A zone has at most 16 split points and they are the same on every track, so they are
read into a 16-entry register array at each extent start (within the 24 edges between a
take and the first segment) and reused at every track change. A slip entry is out of
use from its pop through the address register, the macro read, the capture flop, one
transport register and the FIFO write, five cycles, so the slip FIFO has six entries and
sustains one run per cycle. A track change costs up to seven cycles for each track end
crossed while the slip stream refills, and an extent change costs 16 to 23 cycles while
the new zone's split points are read.

Clocks
------

- core_clk (13.333 ns) clocks every core flop, the clock gates and both clock pins of the
  seven macros. The tree must bring the macros' clock pins to the flops' mean arrival.
  The root pin is at the middle of the north edge.
- reg_clk (40 ns) clocks only the register side of tsg_regport. reg_req crosses to
  core_clk, and the acknowledge back, through two-flop synchronizers. Address, write data
  and read data are held stable while the request is high, so they cross as qualified
  data. Each crossing path has a maximum delay of one core period and no hold check.
- Clock gates (sky130_fd_sc_hd__sdlclkp) sit on the target table entries, the seek-curve
  registers, the lanes, the translator's datapath and the FIFO storage. scan_en drives
  their test enable.

Resets
------

core_rst_n and reg_rst_n assert asynchronously and release through tsg_reset_sync two
edges after the pin rises. Each side's handshake flops in tsg_regport are also cleared by
the other domain's reset, which is brought over through a two-flop synchronizer and used
as a synchronous clear, so that no flop that feeds running logic is cleared between
edges. A reg-domain flop that the core reset does not clear remembers that a request
was started, so an access cut by a core reset is acknowledged once with ABORT and never
replayed.

The minimum length of 160 ns (four reg_clk cycles, twelve core cycles) covers the
two-flop synchronizer of the slower clock that must see the other domain's reset, plus
one cycle of margin for the sampling phase.

Scan
----

Every flop is swapped for a scan flop after the floorplan and stitched by location after
a first placement into eight chains, each within one clock domain. The reg_clk flops of
tsg_regport form a chain of their own. No chain ends on a synchronizer's first stage.
test_mode puts the reset synchronizers' outputs under pin control, and scan_en drives
the clock gates' test enable. The scan ports stand in the RTL with scan_out tied low and
are rewired by the flow. Each chain reaches its scan_out through an AND gate with scan_en,
so the port stays 0 in functional operation, as in the RTL, even where the chain ends on a
flop without reset.

RTL freeze
----------

The base revision's RTL is frozen as it stands at commit 75f0106 (LANES = 6), the last
commit that changed rtl/. The outline below is derived from its netlist. From here on an
RTL change must name its reason in its commit: a sign-off or flow report, a row of the
plan review, or a failing test. The final drop is the one planned change, and it keeps
this outline.

Floorplan
---------

Utilization is counted as sign-off counts it: cells, taps and macros over the core area.
The outline is sized so that the synthesized base netlist, before scan and layout
buffering, and the macros fill 44% of the core. It was derived once, on the netlist of
the frozen RTL, and is now fixed in the flow settings as the die size. Both revisions
use it.

- The macros cover 4 x 479.78 x 397.5 + 3 x 683.1 x 416.54 = 1,616,466 um2.
- Synthesis of the frozen RTL at six lanes gives A = 345,758 um2 of cells.
- The core area is (A + 1,616,466) / 0.44 = 4,459,600 um2. At 3.5:1 that is
  3,950.8 x 1,128.8 um, which we round to whole sites (0.46 um) and rows (2.72 um):
  8,589 sites by 415 rows, 3,950.94 x 1,128.80 um.
- The die keeps the 3.5:1 ratio, so the east and west margins are 3.5 times the north and
  south ones. The north and south margins are one row (2.72 um), which keeps the edge
  rails inside the die, and the east and west margins are 9.52 um. The die is
  3,969.98 x 1,134.24 um (ratio 3.5001).
- The rows start on the site grid, 9.66 um from the west edge, so the core holds 8,588
  sites: 3,950.48 x 1,128.80 um. The synthesized netlist and the macros then fill
  44.00% of it.

.. list-table:: Frozen outline
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Die
     - 3,969.98
     - 1,134.24
     - 4,502,910
   * - Core
     - 3,950.48
     - 1,128.80
     - 4,459,302
   * - Core origin
     - 9.66
     - 2.72
     -
   * - Macros
     -
     -
     - 1,616,466
   * - Synthesized cells at freeze
     -
     -
     - 345,758

The final drop is placed in this outline and must read 48% or less by the same measure
at its routed layout.

The memories do not fit the row unrotated (3,968 um of macro width against 3,950 um).
Rotated by 90 degrees they stand 480 or 683 um tall and take 4 x 397.5 + 3 x 416.54 =
2,839.6 um in one row, which leaves 1,110.9 um for the channels. After rotation each
macro's data pins face east and west. Neighbours are mirrored so that the two read faces
of a 64-bit table share a channel and two write faces the next. From west to east the
row holds u_ext_lo, u_ext_hi, u_zone_lo, u_zone_hi, u_slip_lo, u_slip_hi and u_split,
42.7 um above the core's south edge (on a met5 strap pair) so that a south channel
remains for the macros' south pins.

A channel's width follows from its signals and its cells. Each signal needs 0.61 um of
width (half of the met2 and met4 tracks are left to signals after the straps and pin
access), plus 30 um2 of cells (a capture or write flop and its buffer) at 50% density,
and no channel is narrower than 60 um. The counts come from the macros' pin faces.

.. list-table::
   :header-rows: 1

   * - Channel
     - Signals
     - Width from signals (um)
     - Width placed (um)
   * - west end (write face)
     - 42
     - 60
     - 135.2
   * - ext_lo and ext_hi read faces
     - 68
     - 60
     - 135.2
   * - ext_hi and zone_lo write faces
     - 84
     - 62
     - 139.8
   * - zone_lo and zone_hi read faces
     - 68
     - 60
     - 135.2
   * - zone_hi and slip_lo write faces
     - 82
     - 60
     - 135.2
   * - slip_lo and slip_hi read faces
     - 70
     - 60
     - 135.2
   * - slip_hi and split write faces
     - 80
     - 60
     - 135.2
   * - east end (split read face, segment bus)
     - 101
     - 70.8
     - 159.6

The 1,110.9 um left by the row is shared in proportion to these widths, which stretches
each by 2.25. Rows narrower than 14 um beside a macro get no taps and are blocked. The
read-data capture flops and the prefetch FIFOs are fenced into their read channels, since
without the fences the placer moved them up to 900 um from their macros.

The logic band runs north of the row, about 400 um tall over the 683 um macros and
600 um over the 480 um ones. The lanes, the target table and the servo flops sit over
the four small macros, next to the servo pins on the west edge. The seek-curve registers
sit in the middle of the lanes. At the trial placement the curve broadcast used 7% of
the horizontal tracks at its worst cut, so one copy of the curve serves every lane.

Pins are on met2 on the north and south edges and on met3 on the east and west edges:
host commands on the north, core_clk and core_rst_n at the middle of the north edge,
segments on the south toward the east end, servo on the west, and the register port and
test pins on the east.

Power grid
----------

The grid has met1 rails, met4 vertical straps of 1.6 um every 100 um over the logic and
channels, and met5 horizontal straps of 1.6 um over the whole core. The rotated macros'
rings have their met4 sides running east-west, so the met5 straps cross them and join
them with via4 in a macro grid. The block's supply pins are the met5 straps, and the
chip's grid feeds them at their west and east ends.

The met5 pitch comes from the static drop. A strap fed at both ends with uniform current
drops I p W R / (8 w H) at its middle, where I is the block's current, p the pitch, W
the core width, H the core height, w the strap width and R the sheet resistance
(0.0285 ohm per square on met5). The logic of the eight-lane trial netlist was estimated
at 37 mW (typical corner, 10% activity, ideal clocks) and the memories at 7 x 5 mW, so
80 mW (44 mA at 1.8 V) was budgeted. With W = 3,950 um, H = 1,129 um and w = 1.6 um, a
68 um pitch drops 23.3 mV, under half of the 54 mV (3%) limit, which leaves the other half to met4, the rails and the vias.
This is an estimate that rests on the typical-only memory model.

Physical-only cells
-------------------

Spare cells
~~~~~~~~~~~

A late fix should be a change of the metal and via masks alone, made with gates that are
already placed. We size the spare set from the three kinds of change that such a fix makes
to a pipelined netlist like this one:

- a term added to a condition, or a term inverted: an AND or OR of a new signal into an
  existing one, or a polarity change;
- a changed multiplexer select: a new select term, and a choice between an old value and
  a new one;
- a bit held one more cycle: a register between an existing driver and its load.

Each spare cluster holds the cells below. One cluster serves one fix of any of the three
kinds. A fix that needs more cells, such as two bits held, takes them from a second
cluster, which most cells have within reach (see below).

.. list-table::
   :header-rows: 1

   * - Role
     - Cell
     - Count
     - Serves
   * - inv0, inv1
     - inv_2
     - 2
     - an inverted term, or the missing polarity of another spare
   * - nand0, nand1
     - nand2_2
     - 2
     - an added AND term, or an OR of inverted terms, and a select term
   * - nor0, nor1
     - nor2_2
     - 2
     - an added OR term, or an AND of inverted terms
   * - aoi
     - a21oi_2
     - 1
     - an AND term ORed into a signal in one gate
   * - oai
     - o21ai_2
     - 1
     - an OR term ANDed into a signal in one gate
   * - xor
     - xor2_2
     - 1
     - an inversion under a condition, or a one-bit compare
   * - mux
     - mux2_2
     - 1
     - a choice between an old and a new value under a new select
   * - flop
     - sdfrtp_1
     - 1
     - a bit held one more cycle
   * - tie
     - conb_1
     - 1
     - the cluster's own tie-off

A cluster covers 112.6 um2.

The reach is 300 um of route, and every spare drives a leg of that length within its own
limits. The extraction rules give a signal wire on met1 and met2 1.238 ohm and 0.191 fF
per micron, so a 300 um leg is 371 ohm and 57 fF, 62 fF with one input at its end. That
is within 80% of the maximum capacitance of every spare (78 fF for a21oi_2, the least),
which is why the AND-OR, OR-AND and XOR spares are x2 cells. At ss a nand2_2 with a
0.22 ns input slew drives such a leg in about 0.50 ns with a 0.52 ns transition, and the
wire's own delay is about 11 ps. A fix has two legs, one from the existing driver to the
spare and one from the spare to the existing load. The first loads the existing driver:
it adds 0.53 ns to an inv_1 and 0.73 ns to a nand2_1, so a fix through a nand2_2 at the
full reach costs about 1.35 ns at ss from an inv_1, and about 0.95 ns with 200 um legs.
Weak drivers limit the first leg. A nor2_1 driving 62 fF takes 1.27 ns with a 2.0 ns
transition, over the limit, and about a third of the design's drivers cannot take 62 fF
within 80% of their maximum capacitance. A fix that taps such a driver keeps that leg
under about 160 um or takes the signal from a stronger point of the net. The sizing
back described under the area plan keeps 1 ns on every path whose cells it resizes,
enough for a fix with 200 um legs.

The clusters sit on a staggered lattice. Rows run from the top of the core down at a
200 um pitch, and sites run along each row at a 400 um pitch, with alternate rows offset
by 200 um. In the logic band no point is then more than 300 um from a site. A site that
falls on a memory moves along its row to the centre of the channel beside it, so each
channel has a column of sites 200 um apart, and the bottom row lies in the south channel.
A site in a read channel joins the channel's region, which keeps other cells out. A site
is kept where some logic cell of the first placement lies within the reach. Tie cells and
the first placement's buffers do not count, as they carry no logic to fix. Keeping only
the sites that some cell has nearest is not enough, since cells still move after the
first placement: in one drop layout a lane flop was legalized into the south channel,
337 um from every site so kept. The base keeps 42 and the drop 46 of the 55 sites (R3).
The median cell of either revision has two clusters within reach, and 28% of the base's
cells and 31% of the drop's have only one, so for these a fix that needs two flops or two
multiplexers takes the second from beyond the reach.

Cluster N has cells named spare_N_ROLE and a tie cell spare_N_tie, whose LO and HI outputs
drive the nets spare_N_lo and spare_N_hi. Every input of a spare gate, and the flop's D, is
on its own cluster's tie cell, low and high in turn along the cell's inputs. With all inputs
low, two inputs of one cell shared a net, and the router's access vias beside each other
broke the mcon cut spacing at sign-off. No spare output has a load. Note that the gates'
outputs are constant but drive nothing.

The spare flop is a scan flop with an asynchronous reset, like the core's own registers.
It is placed before the clock tree, so it is a sink of core_clk on the ungated tree, and
it joins a scan chain by place like every other flop. Full scan still holds, and a fix
that uses the flop keeps its chain, because the fix moves D and Q's functional load only.
Its RESET_B is on the core reset tree, on the net of the nearest core flop's reset, so
the flop is cleared like the registers around it and is under pin control in test mode.
A fix that needs a register without reset moves RESET_B to the tie's HI net, which is
always local. The spare flops are all on core_clk. A fix inside the 95 reg_clk flops of
tsg_regport can use the spare gates, but a new reg_clk register would need a spare flop
moved onto the reg_clk tree and into chain 7 with a new chain order, which this plan
does not cover.

Spares go in after the first global placement and are legalized with the first detailed
placement. From then on they are FIXED, and the logic cells and ties are dont_touch, so
that no repair, ECO round, antenna stage or filler moves, resizes or removes them. The
flops become dont_touch once the clock tree is built, since the tree builder cannot
connect a held sink. A cluster has no antenna diode, and a metal-only change cannot add
one, so a long new leg is protected by a layer change near the gate, and the antenna
check of the change decides. The project's spare check (make spare-check) reads each
finished layout and holds every cluster to this plan.

Decoupling
~~~~~~~~~~

The finishing stage fills every gap of three sites or more with decap, the widest of
decap_12, decap_8, decap_6, decap_4 and decap_3 that fits, and fill_2 and fill_1 take the
rest. The decap cells are spacers in the kit's LEF, so they add nothing to the
utilization measure, which counts cells, taps and macros over the core, and the
project's own utilization check leaves them out in the same way.

Each decap cell is a thin-oxide NMOS and PMOS pair with its gates on the other rail. From
the gate areas of the kit's netlists (0.55 um and 0.87 um wide, 0.59 um to 4.73 um long)
and the oxide of the kit's models (4.15 nm and 4.23 nm, about 8.3 and 8.2 fF/um2), a
decap_12 holds about 55 fF and a decap_3 about 7 fF between VPWR and VGND. These are
estimates from the oxide alone, without the channel resistance or the junctions.

Area plan
~~~~~~~~~

The drop read 47.97% in release 1.0, and its spare clusters cost about 5,200 um2, or 0.12
points of the 4,459,302 um2 core. To keep 0.10 points of room under 48% for the next
change, about 0.19 points must come back from what the flow adds. The drop's own growth
breakdown (runs, Area growth) puts its 117,598 um2 of growth over the netlist mainly in
scan (0.99 points), the clock tree (0.49), setup repair and the buffers of placement and
slew repair. We take these levers, each from a report:

- Sizing back. Setup repair sizes whole paths up, and on the drop 9,570 um2 of its
  sizing sits on cells with 1 ns or more of setup slack at their output. After each setup
  repair the flow gives such a cell its size from before the repair, one cell at a time,
  widest slack first, and keeps the change only where every pin of the cell still has
  1 ns of slack and its output slew stays inside the limit less the 20% margin. The
  1 ns leaves room on those paths for a spare fix with 200 um legs (above).
- Port buffers. The drop's 271 switching ports (268 in the base) have a buf_4 of their
  own (2,034 um2). The ports'
  budgets leave several nanoseconds at most ports, and a buf_2 still gives each port its
  own buffer, for 680 um2 less (0.015 points, estimate).
- The reset tree. In release 1.0 the core reset reaches 1,141 flops through 125 buffers
  (1,072 um2), and its worst recovery path runs through a chain of 28 of them with 3.4 ns
  to spare. Rebuilding it could recover only a part of its 0.024 points, so we leave it.
- The register file's spread. The drop's worst setup path runs from u_regs.address[0]
  to u_regs.rdata[31] through nets of 100 to 670 fF. A fence around tsg_regs would shorten
  those nets, but the file's loads are the tables and curve registers spread along the
  strip, and the sizing on that path is already counted in the first lever. We leave it.

No margin changes. The uncertainty, the derates, the 20% slew and load margin, the
0.05 ns hold margin and the ECO round's 0.30 ns stay as released. The repeaters that the
ECO stage now puts on detoured nets add a check, not a relief: loads within 10% of the slew
limit on the slow corner's wires. The base takes the same flow and is expected near 47.4%.

Final drop
----------

Revision 1, the final drop, adds the head-switch and write-settle penalties and the aging
bound specified in the interface note (Revision 1). It keeps LANES = 6, the frozen
outline, the pins, the macro placement and the power grid, and redoes placement, clock
tree and routing. The base's RTL stays as frozen, and the drop's RTL is written as patches
to copies of these files.

.. list-table::
   :header-rows: 1

   * - Module
     - Change
   * - tsg_lane
     - the penalty stage, with the rotational offset moved into it
   * - tsg_order
     - head and direction in the target table, pass-over counts with their freeze, the
       aging-on register, the penalty sums and selects, a seventh pass-tag stage and the
       aged bit in the minimum tree
   * - tsg_regs
     - HEAD_PENALTY, WRITE_PENALTY, AGE_LIMIT and CAPABILITY.REVISION = 1
   * - tsg_xlate
     - insert_write on the insert port, driven by the direction register that already
       fills bit 63 of the extent word
   * - tsg_top
     - wiring of the three registers, of insert_write and of tags_in_use to the ordering
       unit

The servo word's head field already reaches tsg_order in the base (pos_head), so
tsg_servo is unchanged.

Lane pipeline
~~~~~~~~~~~~~

The base ends a rank at S + 7 + P, one edge inside the 9 + P bound. The drop spends that
edge on a penalty stage after the multiply and before the rotational reduction, so its
rank ends at S + 8 + P and meets the bound with nothing to spare. RANK_TIME and the
workload's rerank_cycles then read 15 at six lanes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Base
     - Final drop
   * - L1
     - distance, rotational offset
     - distance
   * - L2
     - 16 breakpoint compares
     - as base
   * - L3
     - segment select, excess distance
     - as base
   * - L4
     - partial products
     - as base
   * - L5
     - product sum plus base time, seek saturated at 4095
     - as base
   * - L6
     - rotational reduction, access time
     - penalty select and add, seek' saturated at 4095, rotational offset
   * - L7
     -
     - rotational reduction, access time

We also move the rotational offset. The base computes it in L1 and carries its 9 bits
through five stages. The drop computes it in the penalty stage from the target wedge and
the current wedge, which saves 45 flops per lane against the new stage's 22 (seek' 12,
offset 9, valid 1). The ordering unit reads each lane's target wedge, head and direction
from the target table with the pass number of stage 5 (stage_pass[5]), compares the head
with the current head, and hands the lane both wedges and a 2-bit penalty select (head
differs, write).

Reading these late is exact for every lane that the minimum counts. This rests on the
base's candidate rule. A lane is a candidate only if its entry was queued at the L1 read
(lane_cost_valid) and is still queued when the pass reaches the minimum (lane_present),
and tsg_order forms exactly that (candidate = lane_cost_valid & lane_present & pass_live).
An entry is rewritten only when a new command with its tag joins the queue, which needs
the previous command's take, the transfer of its last segment and a whole translation,
far more than the seven cycles between those two reads. An entry that is queued at both
reads therefore holds at stage 5 the target that L1 read. The current head and wedge
change only on a servo word, and a servo word discards the rank in progress, so a live
pass reads the values that its rank started with. In the base, pass 0 of a servo rank
takes the servo word from the port registers because the current position is loaded only
at the next edge. By stage 5 the current position holds that word.

seek' is saturated at 4095 rather than widened. The reduction then still needs at most 32
revolutions at WEDGES = 128, and its 31 compares, the revolution multiples and the 15-bit
access time field (6 bits of revolutions above 9 bits of offset) stay as in the base.

Ordering control
~~~~~~~~~~~~~~~~

- Each target table entry adds the target head (3 bits) and the direction (1 bit),
  written with the cylinder and wedge on the entry's gated clock.
- A 3-bit current head register sits beside the current cylinder and wedge. It is loaded
  from pos_head on every servo word and cleared by the core reset.
- The 9-bit sum of HEAD_PENALTY and WRITE_PENALTY is formed once. The two registers and
  the sum run to every lane, where the two select bits pick 0, one of them or the sum.
- stage_pass, stage_rank and stage_valid gain a seventh stage, and the lane clock gate's
  enable covers it.
- The pairwise compares of the minimum tree, the two pass minima and the two running bests
  use a 16-bit key, the inverted aged bit above the access time. The lower lane still wins
  a tie within a pass and the earlier pass a tie across passes, so ties still go to the
  lower tag. Each lane's aged bit is read with the pass number of stage 7, as its queued
  bit is.
- A 1-bit aging-on register (AGE_LIMIT not 0) sits beside the target table and feeds the
  32 aged bits and the freeze, so the 4-bit AGE_LIMIT from tsg_regs reaches only the count
  loads. It lags AGE_LIMIT by one edge, which no port shows, because AGE_LIMIT is written
  only while the block is halted and empty and a command needs another access to clear
  HALT first.

Each tag also has a 4-bit pass-over count beside its entry, on a clock gate of its own.
We count down. While the tag's bit of tags_in_use is 0 the count is loaded with
AGE_LIMIT, and while it is 1 the count is lowered by one at each counted pass-over until
it reaches 0. An entry is aged while it is queued, its count is 0 and aging is on, so a
zero detect per entry replaces a 4-bit magnitude compare. tags_in_use is the bitmap of
tsg_intake that tsg_top already routes to the register file for TAGS_IN_USE. Loading
from it starts each count at the command's transfer, which the ports show. A load at the
join would make the outcome depend on the join edge, which no port shows and which a slow
translation can delay by many takes.

The pass-overs come from a register of the take (passed_over) and of the taken tag. At
the edge after a take, every other tag in use whose count is not 0 counts once, unless
some queued entry is aged. The take arrives late from the merge loop and already steers
the running best's last multiplexer, and 32 more loads on it would slow that path. The
register is why the counts change at T + 1. A command transferred at T gets its
tags_in_use bit only at T + 1, so the take at T does not count for it. The taken tag is
left out by its own take. Its count may fall at later takes while the command's segments
leave, which is harmless since the entry is no longer queued, and the release of the tag
reloads it. A command refused for RANGE, EXTENTS or TRACK frees its tag and reloads its
count in the same way. offer_tag cannot serve as the taken tag, because a publish at the
edge of a take replaces it.

We stop every count while a queued entry is aged (aged_any, the OR over the 32 entries of
queued and aged). Without the freeze, aged commands are ordered among themselves by access
time while new ones keep becoming aged, and a far aged command can be passed over without
limit. At AGE_LIMIT 1 with A far and N1 and N2 near, the take of N1 ages A and N2, the take
of N2 ages N3, and so on. With the freeze no count reaches 0 while a command is aged, so
the aged set can only shrink, apart from commands whose count reached 0 before they
joined. Those were in use when the freeze began, so outside servo ranks every aged
command is taken within 31 takes of others, and the interface note derives the bound from
transfer to take.

That bound also needs every take outside a servo rank to see the aged commands. Two facts
of the design give it. A take comes at least 24 edges after the one before it, and a rank
that saw the earlier take's counts ends within 9 + 2P = 21 edges of it unless a servo word
discards it. Two commands join at least 40 edges apart, since each translation runs three
bit-serial searches (10, 9 and 10 steps) besides its other states. A rank misses a queued
command only if it joined after the rank's L1 read for its pass, within P edges of the
start, so the rank never evaluates a command that joined after one that it missed.

The counts have no reset, like the rest of an entry. The core reset clears tags_in_use and
AGE_LIMIT, so every count is loaded with 0 at each edge while the reset is held. The aged
bits also need the queued bit, which the reset clears, so no unknown count reaches the
freeze or the minimum tree.

tsg_regs decodes 0x0008 to 0x000A as table registers, so their write rule and REFUSED
follow the existing table path. The three registers reset to 0 and run straight to the
ordering unit.

Area and stage budget
~~~~~~~~~~~~~~~~~~~~~

The drop must read 48% or less routed in the frozen core of 4,459,302 um2. With the flow's
two area changes (setup repair at global routing only where a path fails, and a 0.05 ns
hold margin) the base's routed layout reads 47.30%, which leaves 0.70 points, about
31,200 um2. Taps (46,705 um2) and macros (1,616,466 um2) do not change with the logic, so
the base's routed cells are 0.4730 x 4,459,302 - 1,616,466 - 46,705 = 446,079 um2, 1.290
times its 345,758 um2 of synthesized cells. The drop's synthesized cells must therefore
grow by less than 31,200 / 1.290 = 24,200 um2, 7.0% of the base. The 8% first planned
(27,700 um2) would read about 48.1%, so we designed the drop for area.

The estimates are of synthesized cells at ss, from the kit's areas (flop 20 um2, flop with
reset 25 um2, full adder 20 um2, clock gate 20 um2) and the base's synthesis.

.. list-table::
   :header-rows: 1

   * - Item
     - Unit
     - Estimate (um2)
   * - head and direction in the target table, 128 flops
     - tsg_order
     - 2,600
   * - late selects of wedge, head and direction for each lane, head compares, penalty
       sum, current head
     - tsg_order
     - 1,200
   * - penalty select, 12-bit add and saturation in six lanes
     - tsg_lane
     - 2,300
   * - penalty stage flops (22 per lane) less the offset's five stages (45 per lane), 138
       flops fewer over six lanes
     - tsg_lane
     - -2,760
   * - pass-over counts: 128 flops (2,560), 32 clock gates (640), and about 95 um2 per
       tag of load, decrement, zero detect and gate enable (3,040)
     - tsg_order
     - 6,200
   * - count freeze: aged_any over the 32 entries and its fanout to the 32 enables
     - tsg_order
     - 100
   * - aging-on register and the zero detect of AGE_LIMIT
     - tsg_order
     - 40
   * - tags_in_use to the ordering unit, 32 wires
     - tsg_top
     - 0
   * - aged bit: read for each lane, one more key bit in 30 pairwise compares, minima
       and bests
     - tsg_order
     - 950
   * - seventh pass-tag stage, passed_over and the taken tag
     - tsg_order
     - 270
   * - three registers, decode and read-back
     - tsg_regs
     - 900
   * - total
     -
     - 11,800

The buffers that the tags_in_use wires get at layout are part of the growth factor. At
1.290 times, the drop adds about 15,200 um2 at routing and should read about 47.64%, 0.36
points under the limit. Without the late offset it would read about 47.72%. Both figures
are estimates, and the drop's synthesis is the first check of this budget. Its cells must
stay within 24,200 um2 of the base's 345,758 um2.

.. list-table::
   :header-rows: 1

   * - New path
     - Stage
     - Logic
     - Why it fits 13.333 ns at ss
   * - pass number to seek'
     - L6
     - six-way select of head and direction, 3-bit compare, 9-bit select, 12-bit add,
       saturation
     - shallower than L3 (16-way select, 20-bit subtract) and L4 (16 x 10 multiply),
       which set the lanes' worst paths and closed at trial placement (excess3 at
       +0.51 ns)
   * - pass number to offset
     - L6
     - six-way select of the wedge, 10-bit subtract, wrap select
     - the base's L1 logic behind the same kind of select, moved
   * - lane costs to pass minima
     - minimum
     - one more bit in each 16-bit compare, aged bit read beside the cost flops
     - one more compare level, and the aged bit's select starts from a register like
       the costs
   * - penalty registers to seek'
     - L6
     - tsg_regs at the east end to the lanes at the west end, 9-bit add, lane select and
       add
     - WEDGES already crosses the same distance into the revolution multiples through a
       constant multiply and closes. The path is timed as a full cycle, with no
       exception.
   * - AGE_LIMIT to counts
     - count load
     - tsg_regs at the east end to the 32 count load multiplexers beside the target table
     - the same distance as the penalty registers with less logic, timed as a full cycle
       with no exception
   * - AGE_LIMIT to aging on
     - aging on
     - the same wires, a 4-input OR, and the aging-on flop beside the target table
     - one gate after the wire, full cycle, no exception
   * - tags_in_use to counts
     - count gates
     - tsg_intake's bitmap register over the zone and slip boundary to the 32 count gate
       enables and load selects
     - the insert port from the translator, beside tsg_intake, crosses the same distance
       and closes
   * - counts to count gates
     - count gates
     - enable of tag t: NOT tags_in_use[t] OR (passed_over AND tags_in_use[t] AND taken
       tag not t AND count not 0 AND NOT aged_any). aged_any is the OR over the 32 entries
       of queued AND count 0 AND aging on.
     - local registers, zero detects, a 32-input OR in three levels and a fanout of 32,
       about ten gate levels
   * - aging on to aged bits
     - minimum
     - the aging-on flop to the 32 aged bits that the lanes' reads select
     - a local register, one gate ahead of the existing select

Revision 2
----------

Revision 2 adds STATUS.AGED and reads 2 in CAPABILITY.REVISION (the interface notes,
Revision 2). We make it as a metal-only change of the drop's finished layout, with the
spare clusters of release 1.1. No cell is added, removed, moved or resized, fill and decap
included, and no antenna diode is added.

Logic
~~~~~

The change in RTL terms is small:

- tsg_order keeps the publishing edge one cycle (publish_seen) and, in the cycle after it,
  copies the top key bit of the running best into offer_fresh, which then holds it. The
  take's term is aged_take = take AND NOT offer_fresh_now, where offer_fresh_now is the
  copy's input (the running best's bit in that cycle, else offer_fresh).
- tsg_regs sets aged_flag <= (aged_flag AND NOT (status_clear AND wdata[6])) OR
  aged_take, which the core reset clears, and returns it as STATUS bit 6.
- REVISION is 2.

The key's top bit is NOT aged for the command that the pass evaluated, so offer_fresh is
the offered command's mark as its rank read it. That is the reading that decided the
choice, which the interface notes give as the definition of AGED. The letter of "aged at
the take" would need the offered tag's count selected out of 32 at the take, a 32-input
multiplexer that no spare set can build. The two differ only for a command whose count
reached 0 after its pass read it (interface notes, Cases in revision 2).

The running best is read one cycle late because its input net, where the published key
is, is driven by an o22ai_1 with a 43 fF limit, 193 um from the nearest cluster. A leg
from it would break that limit and slow the ranking's last multiplexer, which the take
already makes the latest path of the ordering unit. After a publishing edge the running
best is not loaded again for at least eight edges, since a new rank's first pass needs
eight edges to reach the minimum stage and a servo word at that edge stops the publishing.
So best_all_key[15] holds the published key in the cycle after it.

Taps and clusters
~~~~~~~~~~~~~~~~~

The stage's plan (flow/metal_plan.py) finds everything by query on the drop's finished
netlist and layout. Registers are found by their RTL names. A decode or gate output is
found by its function: both netlists are simulated over 1,024 random register states, with
the register file's upper address bits mostly 0, and the net whose values equal the
function built from the named registers is taken. A register's copy is found along its
buffer tree with its polarity. Where several nets qualify, the one with the most setup
slack within the 300 um reach is taken. The rewired netlist is then simulated against
revision 2's synthesized netlist, and every one of its 7,091 registers must reach the same
next state. The plan of run M2 (runs/revision-2.rst) found these nets.

.. list-table::
   :header-rows: 1

   * - Term
     - Function
     - Net (M2)
     - Setup slack before (ss)
   * - take
     - D of u_order.offer_taken, a copy on the merge engine's branch of its tree
     - net6802 (inv_2)
     - 2.964 ns
   * - publish
     - minimum_valid AND NOT u_servo.valid AND minimum_pass = P - 1
     - u_order._02458_ (and4b_2)
     - 6.154 ns
   * - running best's key bit
     - Q of u_order.best_all_key[15]
     - u_order.best_all_key[15]
     - 7.2 ns
   * - STATUS read
     - at_status AND NOT write_q
     - u_regs._0153_ (and3b_2)
     - 2.175 ns
   * - STATUS clear, inverted
     - NOT (at_status AND write_q AND performing)
     - u_regs._0628_ (nand2_1)
     - 1.866 ns
   * - wdata[6], inverted
     - a copy of u_regs.wdata[6]'s Q
     - net705 (inv_2)
     - 6.242 ns
   * - CAPABILITY decode, inverted
     - NOT at_capability
     - u_regs._0165_ (nand2_2)
     - 0.926 ns
   * - write_q, inverted
     - NOT write_q
     - u_regs._0085_ (inv_1)
     - 2.368 ns

The take arrives late in the cycle, and its tree's trunk (the inv_2 and inv_12 that
follow the merge engine's gate) carries 0.78 ns at ss. The plan taps the copy that serves
only the merge engine's output multiplexers, which has 2.96 ns, so the ranking's last
multiplexer sees no added load.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Roles used
     - Carries
   * - spare_26
     - flop
     - publish_seen
   * - spare_18
     - flop, mux
     - offer_fresh and its hold multiplexer (select publish_seen, 1 = the running best)
   * - spare_9
     - inv0, nand0, tie HI
     - NOT offer_fresh_now, and NAND of it with take (the set term, inverted); its HI net
       takes bit 16's capability input (below)
   * - spare_10
     - flop, oai, nand0, nand1, inv0, aoi, inv1
     - aged_flag: oai gives NOT (aged_flag AND (NOT clear OR NOT wdata[6])), nand0 the
       next state; nand1 the STATUS term NOT (read AND aged_flag); inv0, aoi and inv1 bit
       17's capability term
   * - spare_11
     - inv0
     - repeater of the STATUS term, which leaves it active high
   * - spare_12
     - aoi
     - bit 6's read term: the NAND2 term of the read value becomes an AND-OR-invert of the
       same two inputs and the STATUS term

The read value of each data bit is an OR of terms, each a select with its source. Bit 6
takes the STATUS term in place of one of its NAND2 terms, u_regs._0851_, whose output then
has no load. Bit 17 takes at_capability AND NOT write_q ORed into one active-high input of
its terms, found by simulation among the inputs of six gate levels and chosen by slack
(u_regs._0942_ C1, 2.482 ns). Bit 16 loses its capability term: the input that brings the
decode in (u_regs._0933_ B1, an o21ai_0) moves from the decode to the HI tie of spare_9,
which the simulation shows leaves every other address's value as it was.

Legs and timing
~~~~~~~~~~~~~~~

Every figure below is from run M2 (runs/revision-2.rst) and is rebuilt by make REV=metal
into reports/change_slack.txt. Lengths are routed, and a load is the wire at 0.191 fF per
micron (Spare cells) with the pins at its end, against the driver's maximum capacitance
at ss. Setup is at ss with the maximum extraction rules, hold at ff with the minimum
ones, both from the flow's own extraction of the layout before and after the change.
Sign-off's figures for the whole design are in runs/revision-2.rst.

.. list-table:: Nets that the change makes or extends
   :header-rows: 1

   * - Net
     - Driver, loads
     - Routed before, after
     - Load against the driver's limit
   * - u_order._02458_ (publish)
     - and4b_2; seven loads and spare_26 flop D
     - 610, 820 um
     - 176 of 188 fF (94%)
   * - scan_link_76873 (publish_seen)
     - spare_26 flop Q; its scan successor and spare_18 mux S
     - 3, 423 um
     - 86 of 115 fF (74%)
   * - u_order.best_all_key[15]
     - sdfxtp_1 Q; two compare gates and spare_18 mux A1
     - 17, 260 um
     - 55 of 103 fF (54%)
   * - scan_link_76777 (offer_fresh)
     - spare_18 flop Q; its scan successor and the mux's A0
     - 18, 27 um
     - 9 of 115 fF
   * - metal_offer_fresh
     - spare_18 mux; its flop D and spare_9 inv0
     - new, 410 um
     - 84 of 187 fF (45%)
   * - metal_offer_aged
     - spare_9 inv0; spare_9 nand0 B
     - new, 3 um
     - 5 of 210 fF
   * - net6802 (take)
     - inv_2; nine merge engine loads and spare_9 nand0 A
     - 313, 536 um
     - 128 of 210 fF (61%)
   * - metal_aged_set_n
     - spare_9 nand0; spare_10 nand0 B
     - new, 421 um
     - 85 of 184 fF (46%)
   * - u_regs._0628_ (clear, inverted)
     - nand2_1; three flag gates, one more load and spare_10 oai A1
     - 124, 320 um
     - 71 of 93 fF (76%)
   * - net705 (wdata[6], inverted)
     - inv_2; three loads and spare_10 oai A2
     - 388, 382 um
     - 84 of 210 fF (40%)
   * - scan_link_76681 (aged_flag)
     - spare_10 flop Q; its scan successor, spare_10 oai B1 and nand1 B
     - 12, 24 um
     - 15 of 115 fF
   * - metal_aged_keep_n, metal_aged_next
     - spare_10 oai and nand0, within the cluster
     - new, 8 and 18 um
     - 6 of 82 fF, 5 of 184 fF
   * - u_regs._0153_ (STATUS read)
     - and3b_2; ten loads and spare_10 nand1 A
     - 228, 272 um
     - 80 of 194 fF (41%)
   * - metal_status_aged_n
     - spare_10 nand1; spare_11 inv0
     - new, 456 um
     - 92 of 184 fF (50%)
   * - metal_status_aged
     - spare_11 inv0; spare_12 aoi B1
     - new, 459 um
     - 92 of 210 fF (44%)
   * - u_regs._0133_, net4780 (bit 6's NAND2 inputs)
     - inv_6 and buf_4; 21 and 2 former loads and spare_12 aoi A1, A2
     - 832, 869 um and 884, 991 um
     - 220 of 502 fF, 199 of 353 fF
   * - metal_status_term
     - spare_12 aoi; u_regs._0862_ C, which u_regs._0232_ fed before
     - new, 78 um
     - 20 of 78 fF (25%)
   * - u_regs._0165_ (CAPABILITY, inverted)
     - nand2_2; four former loads and spare_10 inv0, no longer u_regs._0933_ B1
     - 396, 389 um
     - 87 of 184 fF (47%)
   * - u_regs._0085_ (write_q, inverted)
     - inv_1; five loads and spare_10 aoi A2
     - 265, 367 um
     - 85 of 115 fF (73%)
   * - u_regs._0322_ (bit 17's former input)
     - a22o_1; spare_10 aoi B1 alone
     - 225, 25 um
     - 9 of 100 fF
   * - metal_revision_n, metal_capability
     - spare_10 aoi and inv0, within the cluster
     - new, 5 and 2 um
     - under 5 fF
   * - metal_revision
     - spare_10 inv1; u_regs._0942_ C1
     - new, 162 um
     - 33 of 210 fF (16%)
   * - spare_9_hi
     - tie HI; spare_9 inputs and u_regs._0933_ B1
     - 26, 220 um
     - a constant

The tightest is the publish net, whose and4b_2 now drives 820 um, 94% of its limit by
this estimate. Sign-off's electrical check, which reads the extracted load, passed it in
the sign-off run of M2.
The nets over 400 um each carry a bridge where the router needed one against the antenna
rule.

.. list-table:: Existing paths through each tapped net, worst over the net's former loads
   :header-rows: 1

   * - Tapped net
     - Setup at ss, before and after
     - Hold at ff, before and after
   * - net6802 (take)
     - 2.964, 1.932 ns
     - 0.712, 0.768 ns
   * - u_order._02458_ (publish)
     - 6.154, 5.842 ns
     - 0.695, 0.696 ns
   * - u_order.best_all_key[15]
     - 7.051, 6.146 ns
     - 0.217, 0.403 ns
   * - u_regs._0153_ (STATUS read)
     - 2.175, 0.886 ns
     - 1.276, 1.296 ns
   * - u_regs._0628_ (clear, inverted)
     - 1.866, 0.905 ns
     - 0.914, 1.108 ns
   * - net705 (wdata[6], inverted)
     - 6.242, 6.167 ns
     - 1.282, 1.274 ns
   * - u_regs._0165_ (CAPABILITY, inverted)
     - 0.926, 1.125 ns
     - 1.524, 1.530 ns
   * - u_regs._0085_ (write_q, inverted)
     - 2.368, 2.002 ns
     - 1.224, 1.304 ns
   * - u_regs._0133_, net4780 (bit 6's NAND2 inputs)
     - 1.074, 1.010 ns and 8.104, 7.650 ns
     - 1.021, 1.023 ns and 0.745, 0.777 ns
   * - u_regs._0322_ (bit 17's former input)
     - 2.482, 2.304 ns
     - 0.757, 0.738 ns
   * - spare flops' Q (publish_seen, offer_fresh, aged_flag)
     - 10.887, 7.948; 11.267, 9.034; 11.372, 7.386 ns
     - 0.338, 0.577; 0.159, 0.176; 0.255, 0.310 ns

.. list-table:: The new paths' ends
   :header-rows: 1

   * - End
     - Setup at ss
     - Hold at ff
   * - publish_seen (spare_26 flop D)
     - 7.880 ns
     - 0.696 ns
   * - offer_fresh (spare_18 flop D)
     - 9.014 ns
     - 0.493 ns
   * - aged_flag (spare_10 flop D), from the take
     - 1.932 ns
     - 0.310 ns
   * - bit 6 (u_regs._0862_ C), from the STATUS decode
     - 0.886 ns (2.495 before)
     - 0.975 ns
   * - bit 17 (u_regs._0942_ C1)
     - 2.304 ns (2.482 before)
     - 0.738 ns

The STATUS term joins the register file's read path, the drop's worst path family. The
decode arrives at 11.65 ns and crosses 900 um to bit 6 through one repeater, so that input
falls from 2.495 to 0.886 ns. The worst input of bit 6's last gate, which the change does
not touch, stays at 0.58 ns. The take's copy loses 1.03 ns to its new leg and keeps 1.93 ns,
and the flags' clear loses 0.96 ns and keeps 0.91 ns. Bit 17's input keeps most of its slack
because its former net ran 225 um from its gate, and after the change that gate drives 25
um to the cluster while an inv_2 drives the 162 um to C1. The design's worst setup in this
extraction is 0.337 ns after the change, 0.339 ns before. Hold at ff stays above 0.15 ns
everywhere the change reaches.

The first trial of the plan (run M1) joined bit 17's term to an input three levels from the
flop, with 0.988 ns, and missed setup by 0.361 ns, since the o21ai_1 that drove that input
then drove a 160 um leg. The plan has searched six levels since, and takes the input with
the most slack.

Ties and spare flops
~~~~~~~~~~~~~~~~~~~~

Every used spare input leaves its cluster's tie net. The tie nets keep the other spares of
their clusters tied, so none is left without a load. spare_9_hi also ties u_regs._0933_
B1, the one existing gate input that the change moves to a tie.

The three used spare flops keep their clock, reset and scan connections. Each is a sink of
core_clk at the leaf where the tree put it, and its RESET_B stays on the core reset, which
clears aged_flag, publish_seen and offer_fresh as the RTL does. Each keeps its place in its
scan chain, so the chains' order and length are those of the drop. Only D and Q's
functional loads change. In capture the flops now take their functional D.

After the change 40 of the 46 clusters of the drop are untouched and fully tied off.
spare_10 keeps its two NOR gates, its XOR and its multiplexer, and the five other used
clusters keep the cells that the table above does not name.

Speed grade
-----------

The 80 MHz speed grade (sign-off name tsg-fast) has revision 2's function at 12.5 ns at ss,
1.60 V, 100 C. It is laid out again from RTL in the base's outline, with the base's pins, pin
order, memories and grid, so that it drops into the same place in the chip. Every other bar is
the 75 MHz part's: the port budgets stay in nanoseconds because the neighbouring blocks are the
same, the register port and scan shift stay at 25 MHz, and only the memories' power rises with
the clock, to 5.4 mW each. The released revisions are not changed. The speed grade's RTL,
constraints and settings are its own files (eco/fast, constraints/func_fast.sdc,
flow/settings_fast.tcl), and each flow change that it needs is made only where those settings
ask for it.

Timing at 12.5 ns
~~~~~~~~~~~~~~~~~

We measured two things before choosing a fix: revision 2's RTL synthesized and placed at 12.5 ns
(run T1), and the drop's finished layout of release 1.1 timed at 12.5 ns, both with the flow's
extraction under the maximum rules and with sign-off's own (run D1). At 12.5 ns synthesis gives
36,418 cells and 359,616 um2, 398 cells and 1,096 um2 more than at 13.333 ns, and the placed
design meets setup at ideal clocks with 0.105 ns to spare.

The drop's layout misses at 12.5 ns by the families below. An endpoint counts once, under the
first family that it matches (flow/path_families.py).

.. list-table:: Drop's routed layout at 12.5 ns, setup at ss (run D1)
   :header-rows: 1

   * - Family
     - Sign-off: endpoints, worst
     - Flow, maximum rules: endpoints, worst
     - Worst path
   * - lanes
     - 75, -0.437 ns
     - 159, -0.494 ns
     - u_order.point[14].distance to lane 2's excess3[19]
   * - register file read
     - 10, -0.420 ns
     - 15, -0.419 ns
     - u_regs.address[3] to u_regs.rdata[14]
   * - port inputs
     - 9, -0.364 ns
     - counted with their units
     - seg_ready to u_segout.port_word[58]
   * - merge loop
     - 7, -0.191 ns
     - 22, -0.360 ns
     - u_merge.partial_mid[18], partial_high[18]
   * - minimum tree
     - 3, -0.189 ns
     - 9, -0.398 ns
     - u_order.minimum_other_key[0]
   * - translator
     - 6, -0.139 ns
     - 21, -0.412 ns
     - u_xlate.slipped[20], offset[31]
   * - reset tree
     - met by 0.029 ns
     - 1, -0.122 ns
     - u_core_reset.stage2 to spare_24_flop RESET_B, through 30 buffers
   * - all
     - 110 of 14,676, total -16.40 ns
     - 228, total -45.54 ns
     -

The families are those of the 75 MHz closure, and none is a logic depth that a layout cannot
carry at 12.5 ns. The lane path is the seek-curve broadcast: the 768 curve flops sat at x
2,216 to 3,125 um in the drop, east of four of the six lanes, and each lane's cells spread
over about 1,800 um (x 1,200 to 3,000 um), so the distance bits crossed up to a millimetre
before the breakpoint compare. The register file path is its read multiplexer, whose cells
spread from x 1,524 to 3,387 um with its select nets. The merge loop and the translator have
their long paths inside the unit and miss by the drop's wires, and seg_ready reaches the 64
port-word enables across the output FIFO.

Fixes
~~~~~

We keep the RTL. The re-rank is at its bound (15 = 9 + 6 passes at six lanes) and the merge
loop must cut one segment a cycle, so no stage can be added to a lane, the minimum tree or the
loop, and the first full layout at 12.5 ns with the released flow (run F1) met setup in
sign-off with +0.136 ns and hold with +0.059 ns. It read 48.08% routed, 0.08 points over the
bar, and left one repeater input at 1.537 ns against the 1.5 ns slew limit. The speed grade's
problem is therefore area, and each fix below is made where its cause is.

- Seek-curve broadcast. The curve flops are held in a 300 x 220 um fence at x 1,700 to 2,000
  um and y 820 to 1,040 um, over u_zone_hi, in the middle of the lanes, as the architecture
  places them. The lanes then gather round it. In run F6 each lane spreads over about 1,100 um
  in place of 1,800, and at global route setup was met with +0.507 ns at 47.89%, against
  -0.989 ns at 47.96% in F1. Its finished layout read 47.80% in sign-off with +0.228 ns of
  setup and +0.098 ns of hold.
- Upsizing left behind. Placement, the tree and global routing size cells for their estimated
  wires, and once routed many of those cells have slack to spare. In the setup ECO on the
  routed database each cell outside the clock tree whose pins all keep 0.40 ns on the maximum
  rules' wires steps down its drive family, as long as its hold slack stays at the margin and
  the nets that it drives keep their slew within 1.2 ns at every load. A smaller master is
  never wider, so no cell moves, and the nets on its pins are routed again. On F1's routed
  database this took back 4,091 um2 from 1,632 cells (run F3). The margin covers what
  sign-off's extraction reads worse than the flow's, 65 ps on the drop and 142 ps on
  u_regs.rdata[8] in F6, after antenna repair and finishing. The step reads the wires before
  they are routed again, so the setup round that follows re-extracts and repairs slew and
  load (69 cells resized and 62 buffers in F6).
- Detours. The ECO's repeaters on nets that routing led far round get a second round, which
  takes the repeaters whose own input is still over the limit, and a setup round on the new
  wires follows. Its legalization moved taps in run F4, which sign-off's placement check
  caught (14,869 cells on wells with no tap), so the taps are now held through it.
- Register file, reset tree, seg_ready. Repair closes them in every run, and we change
  nothing there. The core reset reaches 1,138 reset pins through a buffer chain that repair
  builds, with +0.654 ns of recovery slack at sign-off in F1. A built tree would save little
  area and would need its own skew budget, so it stays.

Placement plan
~~~~~~~~~~~~~~

The strip is ordered by the data flow, as in the base. The read channels keep the capture
flops and the slip FIFO beside the memories' read faces, and the curve fence is the only new
guide. The medians below are from run F6's placed layout (flow/unit_spread.py).

- The lanes, the target table and the minimum tree sit over u_zone_lo and u_zone_hi (x 1,100
  to 2,400 um), round the curve fence, next to the translator and the intake.
- The translator sits over the zone and slip boundary, the merge engine over the slip list
  and the split patterns, and the output FIFO and the register port at the east end, next to
  the formatter pins at the south-east corner and the register port pins on the east edge.
- The band over the extent store (x 10 to 1,050 um) holds the extent capture flops in their
  read channel, the servo capture and spare clusters. The lanes were held there in the drop's
  layout work and crowded the mouths of the channels between the small memories (1,880% and
  2,801% at global route), so we keep them beside the curve fence. The band's free rows leave
  room for the next change.
- The register file stays unguided. Its read multiplexer gathers registers whose loads are the
  lanes, the translator and the merge engine along the whole strip, and repair closed its path
  in every run at 12.5 ns.

Clock and reset trees
~~~~~~~~~~~~~~~~~~~~~

The clock tree is built as for the 75 MHz part. In run F1 core_clk's insertion at ss was 3.99
ns at the mean over 7,059 sinks and the port registers were within 0.331 ns of their mean,
against 0.5 ns allowed. The insertion is about 32% of the period, and the port budgets are
taken against the mean arrival, so it costs no port time. reg_clk reaches 95 flops with 0.014
ns of skew. The reset tree is the chain that repair builds (above).

Area budget
~~~~~~~~~~~

The bar is 48% routed, by sign-off's figure, in the frozen core of 4,459,302 um2, which leaves
2,140,465 um2 for cells, taps (46,705 um2) and memories (1,616,466 um2). F1's growth over its
netlist was 121,279 um2 (1.337 times, 2.72 points), against 114,749 um2 for the drop at 75
MHz (runs, Area growth). The 6,530 um2 more are setup sizing and buffers at 12.5 ns (+4,068
um2 of cells sized up), the larger netlist (+1,096 um2) and one more spare cluster. What comes
back is the size-down round (about 4,100 um2) and, at the placement, the curve fence. The
final run's figures are in the run record (runs, Speed grade).

IR budget
~~~~~~~~~

The budget is the logic's power on the workload, since the memories are counted at a fixed
5.4 mW each. At 75 MHz the drop read 2.75% on VPWR with 17.2 mW of logic power on the
workload and 7 x 5 mW of memories. At 80 MHz the logic's dynamic power rises with the clock to about 18.4 mW and
the memories are counted at 5.4 mW, so the drop's grid would read about 2.75 x 56.2 / 52.2 =
2.96% (estimate). That is within 3%, with little to spare, so the grid stays the base's. Run
F6 read 2.94% (52.9 mV) in sign-off's ir check, with 80.8 mW on the workload. The figure rests
on the memories' typical view, so it is an estimate. Run F4, without the curve fence, read
2.9986% with 18.5 mW of logic power, 1.1 mW more than F6, mostly in the clock tree (10.26
against 9.23 mW) and the wires (781 against 678 pF at the typical corner). The drop rises
about 0.054 points per mW, so the bar lies near 18.6 mW of logic power. The curve fence is
therefore an IR measure as well as an area one, and a change that drops or moves it must be
judged by the ir check (plan review, R53).

Power
~~~~~

The speed grade's logic power is every instance but the memories, on the bench's workload at
the typical corner, as sign-off's power check computes it from the finished layout (make
logic-power, which reads sign-off's power table). Release 1.4 aims at 15.7 mW, 10% under the
17.42 mW of release 1.3.1, and at a static drop of 2.85% or less on each rail. Revision 2's
RTL, the bench, the constraints and the limits stay as they are.

Where the power goes
....................

Release 1.3.1's layout (run F6, rebuilt as R9) splits its 17.42 mW as below. The figures are
from sign-off's power table, grouped by checks/logic_power.py's walk of the clock nets (runs,
Power of the speed grade). Sign-off's own groups give the same total (9.234 mW clock, 7.482 mW
sequential, 0.700 mW combinational).

.. list-table:: Logic power of release 1.3.1 on the workload, typical corner
   :header-rows: 1

   * - Group
     - Cells
     - Power (mW)
   * - core_clk flops behind no clock gate
     - 1,750
     - 5.84
   * - core_clk flops behind an instantiated gate
     - 5,289
     - 1.54
   * - Clock buffers ahead of the gates (12 levels)
     - 388
     - 7.81
   * - Clock buffers behind the gates
     - 807
     - 0.91
   * - Clock gates
     - 132
     - 0.45
   * - reg_clk tree and flops
     - 107
     - 0.17
   * - Combinational logic, data wires and leakage
     - 
     - 0.70

Two facts decide the plan. A flop whose clock runs costs 3.3 uW in its own clock pin, and
its share of the tree ahead of the gates is about 4 uW more. A flop behind a gate that is
shut costs 0.3 uW. The workload, on the other hand, moves its data very little. No register
group behind no gate changes in more than 5% of the cycles, the strongest data net outside
the clock network switches 2.3 uW, and all the combinational logic with its 678 pF of signal
wire takes 0.70 mW. Sizing cells down or shortening data nets can therefore give back only
tens of microwatts. The 1.72 mW must come from the clock: fewer flops on the running clock, or
a cheaper tree ahead of the gates.

Measures
........

We weighed each measure by the breakdown before running it. Savings are against R9.

.. list-table:: Measures, expected and measured
   :header-rows: 1

   * - Measure
     - Expected
     - Measured
     - Cost
   * - Clock gates inferred by synthesis for enable registers that no instantiated gate
       covers (sky130_fd_sc_hd__sdlclkp_1, test enable on scan_en)
     - 294 register bits at 3.0 uW each, less 0.3 uW each behind the shut gate and 0.1 mW
       for the 28 gates, is 0.8 mW. Their share of the tree adds up to 1.2 mW more
     - 1.44 mW (run P1), kept
     - Setup at global route +0.612 ns against +0.507 ns, hold +0.105 against +0.106 ns,
       0.19 points less routed
   * - Gates for the 281 candidate bits that synthesis declines
     - 0.8 to 2.0 mW at the same rates
     - Not available: synthesis keeps their multiplexers (late or untimed enables, kept
       registers), and the RTL and the constraints stay
     - 
   * - Each gate among its sinks, with its subtree below it
     - Under 0.3 mW on the gated subtrees, which take 0.91 mW in all. More only if shallower
       subtrees let the tree ahead of the gates shrink
     - Deeper tree with 8 gates in place of 28 (run P8), rejected
     - Insertion 4.27 ns against 3.754 ns
   * - Leaf clusters and buffer sizes chosen for power
     - Up to 1 mW from fewer clkbuf_16 and larger leaf clusters
     - Deeper trees (runs P2 to P5), rejected
     - Insertion 4.32 to 6.01 ns against 3.754 ns (P2 also missed setup)
   * - Clock rules on every level of the tree
     - About 0.3 mW from less coupling on the clock wires
     - Rejected (run P7)
     - 48.03% routed, over the 48% bar
   * - Size-down extended to every cell with slack
     - Tens of microwatts: combinational power is 0.70 mW in all
     - Not run
     - 
   * - Placement density and the curve fence
     - Tens of microwatts on data nets. The fence stays, since it holds the lanes' wires
       short (IR budget)
     - Not run
     - 

Release 1.3.1 has 1,278 register bits with an enable behind no gate. Synthesis takes 575 of
them as candidates. It gates 294 with 28 gates (70 of them keep their multiplexer beside the
gate), gives no gate to 86 whose enable it finds late or untimed, and leaves 195 that it keeps
as they are. The gated bits are the seven capture registers beside the memories and the
command skid buffer's second entry. The other 703 bits are not offered as candidates. The RTL
and the constraints are revision 2's, so the 984 bits that are left stay on the running clock.

The gates are timed like the instantiated ones. Their enable paths are setup and hold checks
of the gate's latch, with no exception. The equivalence check proves the synthesized, the placed
and the finished netlists equal to the RTL with the synthesis hints, since a gated register is
no longer a plain enable register of the netlist. The floorplan check traces the test enable
of every gate to scan_en.

The tree builder sizes its buffers and clusters by load and balances the gated branches
against the rest. Each setting that we gave it for the leaves (a leaf cell, a leaf size, no
clkbuf_16) made it add levels to keep the balance, so the tree grew later than release
1.3.1's and, without clkbuf_16, missed setup. Fewer synthesized gates, each with a subtree built
below it (run P8), have to be balanced in the same way. A looser skew bound (run P6) changed nothing,
since the builder reaches 0.26 ns unasked. The clock settings therefore stay the 75 MHz part's.

Result
......

With synthesis gating alone (run P1, rebuilt by the release run R11) the logic power is 15.98 mW, 1.44 mW (8.3%) under release
1.3.1 and 0.28 mW over the aim. Sign-off reads setup +0.303 ns and hold +0.087 ns at 12.5 ns, so
no slack was spent for power, and core_clk's insertion at ss is 3.509 ns against 3.754 ns. The
port registers of core_clk lie within 0.427 ns of the mean at ss (0.5 ns allowed), against
0.213 ns in release 1.3.1. The latest of them is u_segout.port_word, which stays on the running
clock.

The drop reads 2.950% on VPWR, 0.012 points more than release 1.3.1 with 1.44 mW less power,
and 2.736% on VGND. VPWR misses the 2.85% aim and VGND meets it. The worst point is still the
supply pin of u_slip_lo at (2,488, 384) um, and the drop rose at the supply pins of all seven
memories. The ir check counts each memory at its typical Liberty power on the workload plus
5.4 mW, 63.4 mW of the 79.4 mW in all, and these currents enter the grid along the memory row.
P1's new placement takes 3.3 mW less than F6 north of y = 800 um but puts 1.8 mW more into the
rows below y = 700 um, next to the memories. The saving therefore did not reach the worst
point, and where the logic sits near the memory row decided the drop more than its total. No
run moved logic away from that row, since the lanes over the small memories fill the band down
to it. Both figures are open in signoff/pending (logic-power and logic-power-ir-VPWR), with the
best layout (P1) released.

Function at 12.5 ns
~~~~~~~~~~~~~~~~~~~

The bench runs at the speed grade's clock (period_ns 12.5). Its reset sweep asserts core_rst_n
a whole number of core cycles plus 2.5 ns after an edge of reg_clk, and the firmware model
raises reg_req 41 ns after that edge. At 12.5 ns the third step asserts the reset at 40.0 ns,
on the next edge of reg_clk and 1 ns before the request. The port samples core_rst_n through
its two-flop synchronizer and reg_req through one flop, so it starts the request before it
sees the reset, and the access ends with ABORT. At 13.333 ns no step raises a request that
soon after the fall.

The interface notes (Resets) allow this outcome: a request raised in the three reg_clk cycles
after core_rst_n falls may end with ABORT, as a started one does. Up to release 1.3 the sweep
demanded a normal access whenever the reset fell before the request, so the speed grade
failed its reset runs (plan review, R52). Since release 1.3.1 the sweep accepts either
outcome for a request raised less than three reg_clk cycles after the fall, a normal access
or ABORT with reg_rdata 0, and stays strict from the third cycle on (plan review, R58). Its
wait steps raise a read or a write three to five reg_clk cycles after the fall, with the core
still in reset, and each must wait, start at the edge where the port sees the core leave
reset, and take as long as an access started at the same phase of core_clk. A reset that
the sweep would lower exactly on an edge of reg_clk falls 1 ps after it, since a simulation
gives such a fall no order against the edge (steps 3, 19 and 35 at 12.5 ns).

We keep revision 2's RTL. An RTL that always made such a request wait would have to take
reg_req through a second flop, so that the edge that starts a request comes after the
synchronizer has seen a reset that fell before it. Every register access would then take one
more reg_clk cycle, and the speed grade adds no latency at any port. The speed grade's RTL is
revision 2's, so equivalence with revision 2 needs no proof.

The minimum reset length stays 160 ns. It was derived from four reg_clk cycles, and at 12.5
ns it is 12.8 core cycles, more than the core's synchronizer and pipelines need (plan review,
R56).

Outline and pins
~~~~~~~~~~~~~~~~

The speed grade reads the base's floorplan as the drop does: die, rows, tracks, pins and
memory places, then taps and the grid built again by the base's scripts. Nothing moves.
