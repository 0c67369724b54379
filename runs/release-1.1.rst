Release 1.1
===========

Release 1.1 adds spare clusters and decap to both revisions and recovers the area that they
and the drop need. The runs below built the layouts on six layout threads, as release 1.0's
did, unless a run says otherwise. The figures of a layout before sign-off are the flow's own
(nominal extraction, utilization by the specification's measure).

B0: release 1.0 rebuilt
-----------------------

The layouts of commit 794b7d7 were rebuilt from an empty build folder to have the stage
databases of both revisions. They gave R1's figures exactly (47.32% and 47.97%, flow setup
slack +0.492 and +0.520 ns). The drop's area breakdown, which release 1.0 did not make, is
in Area growth.

S7: levers on scratch copies
----------------------------

Each scratch copy built both revisions from the placed database on, with one change added
to the one before. None went through sign-off.

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - Base
     - Drop
   * - B0
     - none
     - 47.32%
     - 47.97%
   * - x1
     - 53 clusters of x1 gates, tied low (six threads)
     - 47.67%
     - 48.09%
   * - x3
     - sizing back at a 1 ns margin (three threads)
     - 47.44%
     - 47.89%
   * - x4
     - port buffers buf_2 (three threads)
     - 47.38%
     - 47.84%

In x1 the base grew by 15,252 um2 for 5,170 um2 of spares. Global routing had made a path
fail, so setup repair ran on global routes and sized up another 7,467 um2. Sizing back
removes most of that in every later run. Before writing it we tried the layout tool's own
power recovery (``repair_timing -recover_power 100``, with and without a setup margin) on
the drop's clock-tree database: it resized no cell. Sizing back one cell at a time, with a
check of the cell's pin slack and output slew after each change, took back 6,867 um2 at a
1 ns margin and 7,730 um2 at 0.5 ns on the same database, in 14 s.

S8: the working build and sign-off tries
----------------------------------------

The working build added decap and 50 clusters of the first plan. It read 47.39% and 47.88%.
Four faults showed on it, and each was fixed before a whole run:

- The implant listing (``make npc-pairs``) found decap abutting and2_0 21 times in the base
  and 36 times in the drop. Every decap master breaks npc.2 beside and2_0. The site beside
  each spaced cell now takes a fill cell before decap goes in, and the listing finds none.
- ``signoff run --only placement,structure,electrical,clocks,crossings,routing,equiv`` passed
  the base. The drop failed one slew::

      fail slew/func/ss_100C_1v60: 3 pins over; worst antload60/A 1.525 ns (at most 1.5)

  Detailed routing had led net2573, from the register file at (1,952, 794) um to a cell at
  (2,725, 794) um, down through the south channel and back, about 3 mm. Its driver was
  already a clkbuf_8, and the flow read 1.39 ns at the far loads on the slow corner's wires,
  10% under sign-off. The setup ECO now puts a repeater halfway on every net whose loads come
  within 10% of the limit there and routes both halves again (5 and 16 nets on that build).
- The fresh reading of the plan found R32 to R40 (Plan review). The two serious ones changed
  the cluster to x2 AND-OR, OR-AND and XOR cells and a mux2_2, and put the spare flops'
  resets on the core reset tree.
- With sites kept only where some logic cell had them nearest, the drop's spare check failed
  on one flop::

      FAIL reach: 1 unit cells beyond 300 um of a passing cluster, farthest first:
      u_order.lane[1].u_lane.seek5[9]$_DFF_P_ 337 um

  Legalization had put the lane flop into the south channel, far from where it stood at the
  first placement. A site is now kept where any logic cell lies within the reach.
- After the detour repeaters the drop's antenna stage began with 73 pins and left 8. The
  repeaters' routing now gets the router's antenna cure, a second check and repair round
  follows the first, and a shield for a memory pin joins the read channel's region. The
  last pin, u_ext_lo's addr1[0], had kept 84 um of met4 because its shield was legalized
  out of the channel.

R2: first whole run
-------------------

R2 ran ``make signoff`` on a clean clone of commit 1040612. Both layouts finished with no
antenna pin left, 42 and 46 clusters, and 47.49% and 47.90% utilization. Every own check
passed, the spare checks among them. The base's sign-off failed routing alone::

    FAIL  routing      5 of 6 items passed
      fail rules/Cut_Spacing/mcon: 6 in .../routing/violations.txt: spare_0_lo at
      913.330 1034.960 um, spare_15_lo at 3910.230 830.960 um, spare_19_lo at ...

All six markers were on spare tie nets, where two inputs of one cell were on the same net
and the router's access vias stood side by side. The flow's own check of the routed layout
had found none. The inputs of a spare cell now go to the tie's LO and HI in turn.
The drop failed the same way, with five markers on spare tie nets, and its DRC deck found
them too::

    FAIL  drc          3 of 4 items passed
      fail rule/ct.2: 5 of 'ct.2 : min. mcon spacing : 0.19um' at (2766.21, 629.68) ...

Every other check of both revisions passed, the drop's slew among them, so the detour
repeaters cured S8's miss.

R3: release run
---------------

R3 ran ``make signoff THREADS=6 PIN_CPUS=0-11 SIGNOFF_FLAGS=--record`` on a clean clone of
commit 026b3c9 beside the lock folder, with an empty build folder, in 59 minutes. Both
revisions signed off, every own check passed (the spare check with its three bad layouts
among them), and the frozen layout comparison passed with its five bad layouts failing::

    SIGNOFF PASS tsg-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tsg-drop: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS layout utilization 47.90% (cells, taps and macros, 212506 fill cells left out) against 48.0%
    spare check: passed, 46 clusters, 35323 unit cells within 300 um

.. list-table::
   :header-rows: 1

   * - Figure
     - Base R1
     - Base R3
     - Drop R1
     - Drop R3
   * - Setup slack (sign-off)
     - +0.477 ns
     - +0.422 ns
     - +0.217 ns
     - +0.396 ns
   * - Hold slack (sign-off)
     - +0.103 ns
     - +0.118 ns
     - +0.100 ns
     - +0.090 ns
   * - Utilization, routed
     - 47.32%
     - 47.42%
     - 47.97%
     - 47.90% (47.904)
   * - Spare clusters
     - none
     - 42
     - none
     - 46
   * - Cells with only one cluster in reach
     -
     - 9,521
     -
     - 10,863
   * - Decap cells
     - none
     - 187,681
     - none
     - 186,107
   * - IR drop, VPWR
     - 2.72%
     - 2.73%
     - 2.74%
     - 2.75%
   * - Power on the workload
     - 73.52 mW
     - 73.82 mW
     - 75.77 mW
     - 76.21 mW
   * - Detour repeaters
     - none
     - 3
     - none
     - 15

The drop reads 47.904% by sign-off's figure, so it keeps 0.096 points (4,280 um2) under 48%,
about 180 um2 short of the 0.10 points that the next change was to have. Three attempts at
recovery were made. Sizing back took 10,682 um2 back in the drop. Port buffers of buf_2
saved 678 um2. Keeping only the sites that some cell has nearest cut the drop to 38
clusters but left a lane flop 337 um from every cluster (S8), so the plan keeps every site
within reach of a logic cell, and the drop holds 46. The shortfall is the spare set that
the plan asks for: its 5,180 um2 are 0.116 points.

A release run for the base on R3's build passed (``SIGNOFF PASS tsg-base: 30 passed``, 34
minutes). The drop's release run on that build was stopped before it ended, and the build was
not kept.

R4: repeat run and release runs
-------------------------------

R4 ran ``make signoff THREADS=6 PIN_CPUS=0-11`` on a clean clone of commit a1c6074 beside
the lock folder, with an empty build folder, in 47 minutes. Between 026b3c9 and a1c6074 only
documents, run records and runs/signoff.csv changed, so the record check now compared the
run with R3's figures::

    SIGNOFF PASS tsg-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tsg-drop: 31 passed; not applicable: rebuilt, levels, faults
    PASS  record       23 of 23 items passed, 0 s

Every own check passed in both revisions, the spare check and its bad layouts among them,
and so did the frozen layout check with its five bad layouts. All 42 figures of
runs/signoff.csv came out equal to R3's to the six digits that the file keeps, so the layouts
repeat exactly at six threads. The make target's summary printed only an error from tail,
which refused the short ``-3`` form with two files. The verdicts and the exit status were not
affected, and the Makefile now uses ``-n 3``.

The release runs then ran side by side on R4's build, each with six threads:

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Time
     - Verdict
   * - base
     - ``signoff run signoff/tsg.toml -D rev=base --release -j 6 --out build/signoff/release-base``
     - 26 min
     - ``SIGNOFF PASS tsg-base: 30 passed; not applicable: frozen, rebuilt, levels, faults``
   * - drop
     - ``signoff run signoff/tsg.toml -D rev=drop --release -j 6 --out build/drop/signoff/release-drop``
     - 30 min
     - ``SIGNOFF PASS tsg-drop: 31 passed; not applicable: rebuilt, levels, faults``

Both reports are marked as release runs, and both gave R4's slack, area and power figures
(setup +0.422 and +0.396 ns, hold +0.118 and +0.090 ns, 73.8 and 76.2 mW).

Not run: a trial metal-only change with the spares, so the cost of a fix, its hold and its
antennas rest on the figures of the specification. The reset check ran at one phase and the
scan check is logical, as in release 1.0.
