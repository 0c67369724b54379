Routing runs
============

These runs took the placed design through the clock tree, repair at both corners, global and
detailed routing, antenna repair, fill and the GDS. The RTL changed between several of them, so
cell counts differ. Slack figures marked (flow) come from the flow's own estimates or nominal
extraction; the others are sign-off's, with the maximum and minimum extraction rules and 5% OCV.
Memory timing rests on the typical SRAM view under a 10% derate, so every figure that touches a
memory is an estimate.

Congestion
----------

The first global route overflowed the adjusted capacity by 26,764 tracks. The placement picture
showed why: at a target density of 0.5 the placer packed the lanes, the target table and the
translator into a 1.7 mm stretch of the band, and left the band over the extent store and the
east end almost empty. The horizontal layers (met1 and met3) carry nearly all the traffic along
the strip, and those were the edges that overflowed.

We first took the layer adjustments that had routed a flat block with six of these SRAMs (0.45,
0.35, 0.1 and 0.1 on met1 to met4), which left 7,144 tracks of overflow. Lowering the placement
density to 0.4 spread the same logic over most of the band and brought it to 466. A density of
0.35 was worse (6,537, and 15% more wire), and a routability-driven placement at 0.4 changed
little (289), so we kept 0.4 with the plain placement.

::

    [INFO GRT-9010] 265 gcell edges exceed the adjusted capacity by 278 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (1807.8, 621.0) (1835.4, 648.6) um: 106% of what detailed routing can fill; 0.4% of the die is above 100%.

What remains is over the adjusted capacity only. Every edge still has free tracks, and the
detailed router finished each of these layouts with no violation.

Antennas
--------

The router cures its antenna violations mostly with diodes. The kit's cell LEF gives the diode
cell a gate area as well as its diffusion, so to the router a diode seems to dilute the gate
ratio of the net. Sign-off reads the platform LEF, where the diode is diffusion alone, and found
8 and later 11 nets over the met4 side-area ratio (scan_in[1] at 4454 against 2774, two SRAM
chip selects at 3.6 times their limit). We now check the routed DEF with a copy of the LEF in
which the diode has no gate area, and put a buf_8 in front of every pin that fails, whose wider
gate takes the long met4 wire. 14 pins needed it and the check then found none.

Implant spacing
---------------

The whole sign-off run of R9 found two npc.2 markers, each where an and2_0 abutted an
o21ai_0. Like conb_1, o21ai_0 now gets one site of padding on each side before every
legalization from the clock tree on, and no such pair remains.

Limits after routing
--------------------

With the antenna repeaters and the router's detours, sign-off found 70 slew and 18 load misses at
the slow corner on a layout that had met every limit on its global routes. A repair on the
extracted wires after detailed routing, and 20% margins on slew and load in the earlier repairs,
took them down to one net: a 2.2 mm wire from a memory's read channel to the merge engine, driven
by a single inverter, at 1.75 ns against 1.5. A 1,000 um limit on unbuffered wire length cleared
it.

Results
-------

=====  ============  =======  ========  =========  ==========  =======  ====  ===========
Run    Stage         Setup    Setup     Hold (ff)  GR over     Router   Util  Cells
                     WNS (ns) TNS (ns)  WNS (ns)   capacity    DRC      (%)
=====  ============  =======  ========  =========  ==========  =======  ====  ===========
R0     global route  0.80     0         0.10       26,764      not run  46.9  40,400
R1     global route  0.33     0         0.10       7,144       not run  46.9  40,400
R2     final         0.193    0         0.048      810         0        47.0  40,400
R3     global route  0.26     0         0.10       6,537       not run  46.9  40,400
R5     final         0.411    0         0.098      669         0        47.4  40,400
R6     final         0.654    0         0.098      9,603       0        47.7  40,971
R7     final         0.232    0         0.098      192         0        47.4  34,509
R8     final         1.083    0         0.083      329         0        47.4  34,509
R9     final         0.204    0         0.097      278         0        47.4  34,509
R10    final         0.295    0         0.105      278         0        47.4  34,509
R11    final         1.039    0         0.120      233         0        47.6  34,509
=====  ============  =======  ========  =========  ==========  =======  ====  ===========

R0, R1 and R3 setup and hold are the flow's estimates, and R10's is the flow's nominal
extraction. Utilization is cells, taps and macros over the core, as sign-off counts it; the cell
counts are those of synthesis.

The whole sign-off run of R9 took 23 minutes. It passed 26 checks, among them bench, gatesim,
equivalence, rtl, slack, clocks, electrical, routing, ir (2.52% on VGND, 2.71% on VPWR) and lvs.
It failed antenna (11 nets), drc (two npc.2 markers) and record, and mutants stayed open on the
bench's own list. R10 and R11 carry the fixes for the first two. On R11 a run of antenna, drc, lvs, routing,
placement, macros, grid, slack, electrical, clocks, equiv and structure passed every one
(17 minutes). The power, ir and bench checks were not run again on R11.

Each layout run takes about three and a half minutes from synthesis to GDS on eight threads, of
which detailed routing is one to one and a half.

Sign-off of R11
---------------

After R11 the checks that R9 failed, and those that the layout changes could move, were run
again on R11's layout (sign-off's own extraction, both corners)::

    PASS  antenna      1 of 1 items passed
    PASS  slack        45 of 45 items passed
    PASS  electrical   19 of 19 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    figures: setup_slack_ns=1.0388 hold_slack_ns=0.12037 wire_length_um=3.594e+06

.. list-table::
   :header-rows: 1

   * - Check
     - R9 (whole run)
     - R11 (checks above)
   * - setup slack, worst mode and corner
     - +0.204 ns
     - +1.039 ns
   * - hold slack
     - +0.097 ns
     - +0.120 ns
   * - antenna
     - 11 nets
     - 0
   * - drc
     - 2 npc.2 markers
     - 0
   * - static IR drop
     - 2.71% (VPWR), 2.52% (VGND)
     - not run
   * - power, workload
     - 73.4 mW
     - not run

A second partial run on R11 also passed placement, macros, grid, equiv and structure.
Not run on R11: the whole sign-off run (bench, gatesim, rtl, crossings, power, ir and the
rest passed on R9 and were not repeated), and the --record run that would
write runs/signoff.csv. The memory timing rests on the typical view, so every figure that
touches a memory is an estimate.
