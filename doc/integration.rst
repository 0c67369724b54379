Pertuis-TSG integration notes
=============================

Pertuis-TSG is delivered as one flat hard block, tsg_top, for sky130hd. The die is
3,969.98 x 1,134.24 um with its long edges north and south, and it holds the seven SRAM
macros of the block. The host protocol engine connects on the north edge, the disk
formatter on the south, the servo controller on the west and the firmware register port
on the east. These notes give what the chip needs to place, clock, reset, power, test and
time the block.

The figures come from the release run R3 (make signoff on a clean clone of commit 026b3c9),
which built and signed off both revisions, and from its layouts and reports. The outline,
pins and grid are the same in both revisions. Where other figures differ, both are given.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 3,969.98 x 1,134.24 um, origin at (0, 0)
   * - Core (rows)
     - 3,950.48 x 1,128.80 um from (9.66, 2.72)
   * - Signal pins
     - 278, on met2 (north, south) and met3 (east, west)
   * - Supply pins
     - VPWR and VGND, the met5 straps

Signal pins stand in bit order along their edge, four routing tracks apart, which is a
pitch of 1.84 um on met2 and 2.72 um on met3. A met2 pin is 0.14 x 0.49 um and a met3 pin
is 0.80 x 0.30 um, each touching the die edge. The table gives the centre of the first
and last pin of each interface along its edge (x on the north and south edges, y on the
east and west edges). Pin k of an interface, counting from 0 in the listed order, is at
the first position plus k times the pitch.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Layer
     - Pins
     - Order (west to east, or south to north)
     - First (um)
     - Last (um)
   * - Host commands
     - north
     - met2
     - 74
     - cmd_valid, cmd_ready, cmd_data[0] to cmd_data[71]
     - x 2,212.37
     - x 2,346.69
   * - Core clock and reset
     - north
     - met2
     - 2
     - core_clk, core_rst_n
     - x 1,984.67
     - x 1,986.51
   * - Formatter
     - south
     - met2
     - 66
     - seg_valid, seg_ready, seg_data[0] to seg_data[63]
     - x 3,828.81
     - x 3,948.41
   * - Servo
     - west
     - met3
     - 33
     - srv_valid, srv_pos[0] to srv_pos[31]
     - y 782.34
     - y 869.38
   * - Register port
     - east
     - met3
     - 85
     - reg_clk, reg_rst_n, reg_req, reg_we, reg_addr[0] to [15], reg_wdata[0] to [31],
       reg_ack, reg_rdata[0] to [31]
     - y 812.94
     - y 1,041.42
   * - Test
     - east
     - met3
     - 18
     - scan_en, test_mode, scan_in[0] to [7], scan_out[0] to [7]
     - y 360.06
     - y 406.30

The abstract obstructs every layer from li1 to met5 over the whole die, so the chip
routes around the block and not over it.

Clocks
------

- core_clk (13.333 ns, 75 MHz) clocks every core flop, the clock gates and both clock
  pins of each memory. Its pin is at the middle of the north edge.
- reg_clk (40 ns, 25 MHz) clocks only the register side of the register port and is
  asynchronous to core_clk. All crossings between the two are inside the block.
- In scan shift both clocks run at 40 ns.

The insertion delay is the clock's arrival at the register clock pins after its port,
taken midway between early and late arrival as sign-off measures it, in functional mode
with extracted parasitics (maximum RC rules at the slow corner, minimum at the fast one).

.. list-table:: Clock insertion delay, R3
   :header-rows: 1

   * - Clock
     - Corner
     - Revision
     - Registers
     - Mean (ns)
     - Earliest (ns)
     - Latest (ns)
     - Skew (ns)
   * - core_clk
     - slow, ss_100C_1v60
     - base
     - 6,871
     - 4.764
     - 4.606
     - 5.054
     - 0.449
   * - core_clk
     - slow, ss_100C_1v60
     - final drop
     - 7,039
     - 3.807
     - 3.638
     - 4.285
     - 0.647
   * - core_clk
     - fast, ff_n40C_1v95
     - base
     - 6,871
     - 1.760
     - 1.699
     - 1.883
     - 0.184
   * - core_clk
     - fast, ff_n40C_1v95
     - final drop
     - 7,039
     - 1.384
     - 1.321
     - 1.532
     - 0.211
   * - reg_clk
     - slow, ss_100C_1v60
     - base
     - 95
     - 1.083
     - 1.078
     - 1.088
     - 0.011
   * - reg_clk
     - slow, ss_100C_1v60
     - final drop
     - 95
     - 1.242
     - 1.231
     - 1.254
     - 0.023
   * - reg_clk
     - fast, ff_n40C_1v95
     - base
     - 95
     - 0.419
     - 0.416
     - 0.422
     - 0.006
   * - reg_clk
     - fast, ff_n40C_1v95
     - final drop
     - 95
     - 0.476
     - 0.464
     - 0.482
     - 0.017

The registers behind the ports are closer together. In R3 the core_clk port registers (180
in the base, 182 in the drop) lie within 0.233 and 0.176 ns of the core_clk mean at the slow
corner and within 0.122 and 0.067 ns at the fast one. The reg_clk port registers lie within
0.012 ns of theirs. The flow's own clock report of the same layouts, made with nominal RC at
both corners and so only a guide, puts the 14 memory clock pins between 0.151 ns early and
0.151 ns late against the register mean at the slow corner in the base (0.132 early and
0.179 late in the drop), and within 0.080 ns at the fast one.

The port budgets below are counted from the clock at the mean arrival of the block's
registers. The chip's tree should bring each neighbour's clock to its registers at the
same time, which it does by treating the core_clk and reg_clk pins as sinks with the mean
insertion delay of the table. Any difference between the two arrivals comes off the
budget.

Resets
------

core_rst_n and reg_rst_n are active low. Each asserts asynchronously and is released
through a reset synchronizer two edges of its own clock after the pin rises. Each must be
held low for at least 160 ns with both clocks running, alone or together. What a reset of
one domain alone does is given in the interface note (Pertuis-TSG interface, Resets).

The reset pins have no clock. The block's constraints bound each reset wire to its
synchronizers by one core period and check no hold from the pins, so the chip may release
a reset at any phase of either clock. With test_mode at 1 the internal resets follow the
pins directly.

Port budgets
------------

The budgets are the time that the chip may use outside the block, counted from the clock
edge at the block's register mean. Minimum input and output delays are 0 ns throughout.

.. list-table:: Functional mode
   :header-rows: 1

   * - Interface
     - Ports
     - Direction
     - Clock
     - Outside the block, maximum (ns)
   * - Host commands
     - cmd_valid, cmd_data
     - in
     - core_clk
     - 6.0
   * - Host commands
     - cmd_ready
     - out
     - core_clk
     - 6.0
   * - Formatter
     - seg_ready
     - in
     - core_clk
     - 5.3
   * - Formatter
     - seg_valid, seg_data
     - out
     - core_clk
     - 5.3
   * - Servo
     - srv_valid, srv_pos
     - in
     - core_clk
     - 6.7
   * - Register port
     - reg_req, reg_we, reg_addr, reg_wdata
     - in
     - reg_clk
     - 16.0
   * - Register port
     - reg_ack, reg_rdata
     - out
     - reg_clk
     - 16.0
   * - Test
     - scan_en, scan_in[0] to [6]
     - in
     - core_clk
     - 5.333 (40% of the period)
   * - Test
     - scan_out[0] to [6]
     - out
     - core_clk
     - 5.333
   * - Test
     - scan_in[7]
     - in
     - reg_clk
     - 16.0
   * - Test
     - scan_out[7]
     - out
     - reg_clk
     - 16.0

In scan shift every port has 16.0 ns on its clock at the 40 ns period, the register port
and chain 7 on reg_clk and all others on core_clk. Both modes assume the following:

- 0.4 ns setup and 0.05 ns hold uncertainty on both clocks
- every input driven by a sky130_fd_sc_hd__buf_4 and every output loaded with 15 fF
- 1.5 ns maximum transition
- 5% on-chip variation (derates of 0.95 early and 1.05 late)

scan_en and test_mode are held at 0 in functional mode. In R3 the worst output setup slack
was 2.760 ns in the base (seg_data[47], slow) and 1.357 ns in the drop (seg_data[49]), and
the worst output hold slack 0.386 ns (cmd_ready, fast) and 0.459 ns (reg_rdata[27]).

Scan and test controls
----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Functional
     - Shift
     - Effect at 1
   * - scan_en
     - 0
     - 1
     - every flop shifts along its chain, and every clock gate passes its clock
   * - test_mode
     - 0
     - 1
     - the internal resets follow core_rst_n and reg_rst_n directly

Each chain runs from scan_in[i] to scan_out[i] and ends through an AND gate with scan_en,
so every scan_out reads 0 in functional operation. The seven core_clk chains are slices
of the core flops from west to east (chain 0 westmost), stitched by location after the
first placement. No chain mixes clocks.

.. list-table:: Scan chains, R3
   :header-rows: 1

   * - Chain
     - Clock
     - Flops, base
     - Flops, final drop
   * - 0, 2, 4
     - core_clk
     - 981 each
     - 1,005 each
   * - 1, 3, 5, 6
     - core_clk
     - 982 each
     - 1,006 each
   * - 7
     - reg_clk
     - 95
     - 95

The order changes with every layout, so test patterns must be made with the order file
of the same build as the netlist. The flow writes it to reports/scan_chains.txt in the
flow's build folder. For each chain a line ``chain N CLOCK COUNT`` is followed by COUNT
instance names, from the flop at scan_in[N] to the flop at scan_out[N], with brackets
escaped by a backslash as the layout database writes them. checks/scan_chain_file.py
reads the file. In R3 the shift simulation of each revision's routed netlist passed on all
eight chains.

Supply hookup and static drop
-----------------------------

The block's supply pins are its met5 straps, 1.6 um wide. Each net has
16 straps across the full die width at a 68 um pitch, VGND from y = 44.95 um and VPWR
from y = 48.35 um.
A shorter strap of each net runs in the south channel (VGND at y = 22.10 um, VPWR at
y = 18.70 um, from x = 78.86 to 3,880.46 um) and does not reach the edges.

The chip's grid must join the block at both ends of every full-width strap, on the west
and east edges, which makes 32 points per net. Sign-off feeds the grid from exactly these
points, 1 um inside the die edge, as ideal sources (make power-sources prints them). A
chip grid that feeds fewer points was not analysed.

.. list-table:: Static drop, R3
   :header-rows: 1

   * - Rail
     - Revision
     - Worst drop
     - Limit
     - Left to the chip
   * - VPWR
     - base
     - 49.1 mV (2.73%)
     - 3% (54 mV at 1.8 V)
     - 4.9 mV (0.27%)
   * - VGND
     - base
     - 45.6 mV (2.53%)
     - 3% (54 mV at 1.8 V)
     - 8.4 mV (0.47%)
   * - VPWR
     - final drop
     - 49.4 mV (2.75%)
     - 3% (54 mV at 1.8 V)
     - 4.6 mV (0.25%)
   * - VGND
     - final drop
     - 45.9 mV (2.55%)
     - 3% (54 mV at 1.8 V)
     - 8.1 mV (0.45%)

Every worst point lies at u_slip_lo's memory, at (2,488.49, 384.27) um. The currents come
from R3's power runs on the workload at the typical corner (73.82 mW in the base, 76.21 mW in
the drop). Each memory is counted at its typical Liberty power on that workload plus the 5 mW
that the specification adds per memory, which gives 7.89 mW for a 256 x 32 macro, 9.16 mW for
a 512 x 32 macro and 59.03 mW for all seven. The drop is therefore an estimate.

In a hierarchy the drops of the levels add. The block's figure is measured from the strap
ends, so a chip that holds the whole path to 3% per rail may lose at most the last column
of the table in its own grid up to those ends.

Metal fill and density
----------------------

The block contains filler and decap cells in its rows but no metal fill. The DRC deck ran without
the density rules, and it treated the seven memories as black boxes, since they are the
kit's own layout. The chip must add fill over the block and check density with the
block's layout in place. The hand-off parasitics are extracted without fill.

Spare cells and decoupling
--------------------------

Both revisions carry spare clusters for a later fix made in metal and vias alone. The base
holds 42 clusters and the drop 46, on a staggered lattice: rows every 200 um from the top of
the core down, sites every 400 um along a row, alternate rows offset by 200 um, with the
sites that fall on a memory moved to the channel beside it and the bottom row in the south
channel. reports/spare_plan.txt in each flow folder lists every cluster's planned place,
and make spare-check lists the clusters of a finished layout with their cells' places.
Every logic cell of the synthesized netlist lies within 300 um of route of a cluster
(297.8 um at most in the base and 298.9 um in the drop, R3).

Cluster N holds spare_N_inv0 and inv1 (inv_2), nand0 and nand1 (nand2_2), nor0 and nor1
(nor2_2), aoi (a21oi_2), oai (o21ai_2), xor (xor2_2), mux (mux2_2), flop (sdfrtp_1) and
the tie cell spare_N_tie (conb_1), whose nets are spare_N_lo and spare_N_hi. The cells are
FIXED and dont_touch in the database, and the netlists carry them.

A fix with the spares alone:

- cuts the net at the point to change and joins it to the spare's input pins by metal,
  taking the pins off spare_N_lo or spare_N_hi;
- joins the spare's output to the load that the fix feeds, since no spare output drives
  anything today;
- for a register, moves the spare flop's D and takes its Q to the load. The flop's clock
  is a leaf of the core_clk tree, its scan enable and scan path stay as they are, so its
  chain and the chain order file are unchanged. Its RESET_B is on the core reset tree; a
  fix that needs no reset moves it to spare_N_hi.

The specification (Physical-only cells) gives the cost of a fix at ss: about 0.95 ns with
200 um legs and 1.35 ns at the full 300 um from an inv_1 driver, so a fix suits a path with
that much setup slack. The spare flops are all on core_clk. A cluster has no antenna diode,
so a long new leg needs a layer change near the gate, and the change's antenna check
decides.

The finishing stage fills every gap of three sites or more with decap (decap_12 to decap_3)
and the rest with fill_2 and fill_1. The GDS and the supply-pin netlist carry the decap,
the signal netlist does not. From the gate areas in the kit's netlists and the oxide of its
models, the decap adds about 7.8 nF between VPWR and VGND in the base (187,681 cells) and
7.7 nF in the drop (186,107 cells), R3. These figures are estimates from the oxide alone.

Speed grade
~~~~~~~~~~~

The 80 MHz speed grade (make REV=fast) carries the same kind of clusters and one more spare
flop, on reg_clk, for a fix that needs a new register in the register port. It is an
sdfrtp_1 named spare_N_portflop after the cluster whose tie cell holds its D low. The flow
places it where the most reg_clk flops lie within 300 um of route. Its clock is a leaf of the
reg_clk tree, its RESET_B is on the register port's reset tree (the net of the nearest reg_clk
flop's reset), and it joins chain 7 by place, so a fix that uses it moves D and Q's
functional load only.

In release 1.4's layout of the speed grade (run R11) it is spare_14_portflop, centred at (3,434.6,
869.0) um, and 69 of the 95 reg_clk flops lie within 300 um of route of it (the farthest at
379 um). Its D input is on spare_14's tie net, 136 um of route in all. In release 1.3.1's layout
(R9) it stood at (3,403.8, 879.9) um among the hold flops, with all 95 within 122 um. The spare check requires more than half of the
reg_clk flops within reach, because the placer can pull the reply register toward the
register file. Before the seek-curve fence it lay about 1,300 um west, and 64 of the 95
were in reach.

Memory timing views
-------------------

The kit gives the memories' Liberty at the typical corner only. The flow and sign-off use
that view at the slow and fast corners too, under a derate of 0.90 early and 1.10 late,
so every figure that depends on a memory pin is an estimate. This covers the paths into
and out of the memories, their minimum period and pulse width, and the memory power in
the static drop and power figures. The hand-off timing models are made with the same
views. The view's 0.04 ns input slew limit, which no cell of the kit can meet, is held to
the constraints' 1.5 ns instead.

Hand-off views
--------------

make handoff writes the views of each revision from its finished layout, the base's to
build/handoff, the final drop's to build/drop/handoff and revision 2's to
build/metal/handoff. It then checks them against the layout and reads each mode's
constraints alone on the hand-off netlist.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Use
   * - tsg_top.gds
     - the whole layout, with the cells' and memories' layouts merged in
     - chip stream-out, DRC and LVS
   * - tsg_top.lef
     - abstract with the die size, 280 pins with antenna data, and obstructions over the
       whole die
     - chip floorplan and routing
   * - tsg_top.v
     - netlist without filler cells, signals only
     - chip timing with the parasitics, simulation
   * - tsg_top.pg.v
     - the same netlist with every cell joined to VPWR and VGND
     - chip LVS
   * - tsg_top_slow.lib, tsg_top_fast.lib
     - timing models of functional mode (libraries tsg_top_ss_100C_1v60 and
       tsg_top_ff_n40C_1v95)
     - chip timing with the block as a black box
   * - tsg_top_slow.spef, tsg_top_fast.spef
     - parasitics from the maximum and the minimum RC rules
     - flat chip timing with tsg_top.v
   * - func.sdc, shift.sdc
     - each mode's constraints, standalone, with the port budgets counted from the clock
       ports
     - timing the block in the chip, and deriving the neighbours' budgets

Note the following when using them:

- The timing models hold scan_en and test_mode at 0, so the scan ports have no arcs.
  Shift timing needs the netlist, the parasitics and shift.sdc.
- The base does not read srv_pos[11:9] (the head), so the models have no arcs for these
  pins. The chip must drive them all the same, since the final drop's head-switch
  penalty uses the head.
- The hand-off constraints count the budgets from the clock ports. For that they add the
  mean insertion delay of the hand-off session's own extraction, which each file states
  in a comment.
- Every revision is the cell tsg_top with the same abstract, so a chip holds one of
  them, never two.

Revisions
---------

The base and the final drop share the outline, the pins, the macro placement and the
power grid. Placement, clock tree and routing are redone for the drop. make check-frozen
runs checks/frozen_layout.py, which compares the drop's routed layout with the base's
and fails unless the die, the rows, every pin, every macro and every wire and via of
VPWR and VGND match exactly.

Firmware tells the revisions apart by CAPABILITY.REVISION (bits 23:16), which reads 0 in
the base and 1 in the final drop. The drop adds head-switch and write-settle penalties to
every lane's access-time estimate, and an aging bound that forces a command that has been
passed over a firmware-set number of times. It has three new registers for them.

The drop's timing model has arcs for srv_pos[11:9], which the base's lacks. Its sign-off
figures in R3 were setup +0.396 ns and hold +0.090 ns against the base's +0.422 ns and
+0.118 ns, at 47.90% utilization against 47.42%.

Revision 2
~~~~~~~~~~

Revision 2 is a metal-only change of the final drop. It adds STATUS.AGED (bit 6), which a
take of a command that its rank found aged sets and a write of 1 clears, and
CAPABILITY.REVISION reads 2 (the interface notes, Revision 2). Nothing else changes at
the ports, and with AGE_LIMIT at 0 it behaves as revision 1 in functional operation.

It is made on the drop's finished database by make REV=metal, which rewires 14 spare cells
of six clusters (spare_9, 10, 11, 12, 18 and 26) and routes the changed nets again. No cell
is added, removed, moved or resized, fill and decap included, so the cells, their places,
the outline, the pins and the grid are the drop's, and utilization is the drop's 47.90%.
The three used spare flops keep their places in the scan chains, so the chain order file is
the drop's. In scan capture they now take functional inputs, so test patterns made for the
drop must be made again for revision 2.

make REV=metal gds-layers compares revision 2's GDS with the drop's, layer by layer. In runs
M2, R5 and R6 these differ: mcon, met1, via, met2, via2, met3, via3 and met4. These are the same: nwell,
dnwell, pwell, diff, tap, poly, licon1, li1, nsdm, psdm, npc, hvtp, the area and boundary
layers, via4 and met5. A respin from revision 1's masks therefore needs new masks for mcon
and met1 to met4 with their vias. mcon changes because the router reaches li1 pins through
it.

The views of revision 2 are the drop's with these differences: the netlists carry the
rewired spares, the SPEF and timing models come from the changed routing, and the GDS
differs in the layers above. The abstract LEF is the drop's. After the change 40 of the 46
clusters are untouched and fully tied off; spare_10 keeps its two NOR gates, its XOR and
its multiplexer, and the five other used clusters keep the cells that the specification's
Revision 2 section does not name.


80 MHz speed grade
~~~~~~~~~~~~~~~~~~

The speed grade (make REV=fast, sign-off name tsg-fast) has revision 2's function with
core_clk at 12.5 ns (80 MHz). It is laid out again in the base's outline, so the die, the
rows, every pin, the memories' places and the supply grid are the base's exactly (frozen
layout check), and it drops into the same place in the chip. Release 1.4 lays it out again
with clock gates that synthesis adds (specification, Speed grade, Power), and its figures below
come from R11 (make signoff on a clean clone of 0246eec, whose design and scripts are 6c0c52e's). Release 1.3.1's layout, from R9 (make
signoff on a clean clone of 8ac0d30), stays buildable from that commit, and its figures are
given beside it.

.. list-table:: What differs from the 75 MHz part
   :header-rows: 1

   * - Item
     - Revision 2 at 75 MHz
     - Speed grade, release 1.3.1 (R9)
     - Speed grade, release 1.4 (R11)
   * - core_clk period
     - 13.333 ns
     - 12.5 ns
     - 12.5 ns
   * - Functional SDC
     - constraints/func.sdc
     - constraints/func_fast.sdc, handed off as func.sdc with core_period 12.5
     - the same, unchanged
   * - Port budgets outside the block
     - host 6.0, formatter 5.3, servo 6.7, register port 16 ns
     - the same, in nanoseconds
     - the same
   * - Clock gates
     - 100 in the RTL's wrappers (132 with the drop's)
     - 132, all in the RTL
     - 160: the RTL's 132 and 28 sdlclkp_1 that synthesis adds, all with their test enable on scan_en
   * - core_clk insertion, slow, mean over registers
     - 3.807 ns
     - 3.754 ns
     - 3.509 ns
   * - core_clk insertion, fast
     - 1.385 ns
     - 1.380 ns
     - 1.303 ns
   * - reg_clk insertion, slow and fast
     - 1.242 and 0.476 ns
     - 1.021 and 0.393 ns
     - 1.158 and 0.454 ns
   * - Port register skew, core_clk, slow
     - 0.176 ns
     - 0.213 ns (at most 0.5)
     - 0.427 ns (at most 0.5), latest at u_segout.port_word
   * - Power on the workload
     - 76.2 mW
     - 80.8 mW, memories at 5.4 mW each in the IR check
     - 79.4 mW
   * - Logic power on the workload, slow, typical and fast corners
     - 
     - 17.42 mW at typical
     - 13.05, 15.98 and 18.23 mW (make power-corners; typical from sign-off, 15.976 mW by the project's own extraction)
   * - Static drop, VPWR and VGND
     - 2.75% and 2.55%
     - 2.94% and 2.73%
     - 2.95% and 2.74%
   * - Utilization
     - 47.90%
     - 47.80%
     - 47.61%
   * - Setup and hold, all modes and corners
     - +0.395 and +0.090 ns
     - +0.228 and +0.098 ns
     - +0.303 and +0.087 ns
   * - Spare clusters
     - 46, all core_clk
     - 43, and one reg_clk spare flop (Spare cells and decoupling, Speed grade)
     - the same plan

In release 1.3.1 (R7) the least slack inside the block at a port, at ss, was 0.568 ns from
seg_ready (to the output FIFO's read pointer), 1.109 ns from srv_pos, 1.781 ns from srv_valid
and 3.50 ns from the host inputs, and the outputs kept 3.097 ns (seg_data) and more. For
release 1.4 the port paths are in sign-off's setup reports of R11
(build/fast/signoff/tsg-fast/timing); the budgets are unchanged and every port path meets
them. The IR drop leaves 0.05 points of the 3% to the chip's own grid, against 0.25 points for
the 75 MHz part, so a chip grid for the speed grade has less to spend (estimate, typical memory
view).

The Liberty views change with the new layout (clock insertion, pin capacitances and arcs), and
the SDC does not. The logic power by corner comes from make power-corners, which runs the
workload's activity from sign-off on the finished layout at each corner with that corner's
extraction rules. The memories are left out of it, since their views are typical only.

The scan chains' order differs from revision 2's, since the layout is new, and chain 7 holds
96 flops with the reg_clk spare flop. The chain order file is
build/fast/flow/reports/scan_chains.txt. Test patterns must be made for the speed grade's own netlist. make REV=fast
handoff-rev writes the views to build/fast/handoff/ (GDS, abstract LEF, netlists with and
without supply pins, Liberty and SPEF for each corner, func.sdc and shift.sdc).
