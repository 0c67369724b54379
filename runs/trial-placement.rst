Trial placement
===============

The six-lane netlist of commit 75f0106 through the floorplan, the grid, scan swap,
global placement, scan stitching, repair and legalization, then timing with placement
parasitics and a global route for congestion. Clocks are ideal, so the 0.4 ns
uncertainty stands in for the tree.

Outline from the utilization rule: 345,758 um2 of cells and 1,616,466 um2 of macros at
44% give a 3,950.5 x 1,128.8 um core (4,459,302 um2) and a 3,970.0 x 1,134.2 um die
(4,502,910 um2), both 3.5:1. After scan, taps and repair the placed design reads 46.3%.

Timing
------

Setup WNS is +0.320 ns and TNS 0, against the target of -0.67 ns. reg_clk has 22.0 ns to
spare. The worst paths run through the merge loop::

    u_merge.end_position[16]   required 12.44  arrival 12.12  slack 0.32
    u_merge.end_position[15]   required 12.44  arrival 12.10  slack 0.33
    u_order.lane[3].u_lane.excess3[19]  required 12.46  arrival 11.95  slack 0.51

The loop path starts at the slip FIFO's head and crosses 28 cells, with a fan-out of 28
on the cut select. It has no margin left for the clock tree's skew, so it is the first
path to watch after the tree.

Congestion
----------

The global route leaves no overflow, with 17.3% of the met1 to met4 resources used. The
tightest spot (2,719, 690 um), at the mouth of the slip read channel, reaches 116% of
what detailed routing can fill, and 2.2% of the die is above 100%.

.. list-table::
   :header-rows: 1

   * - Channel
     - Tracks used, middle
     - Tracks used, mouth
   * - ext read (u_ext_lo, u_ext_hi)
     - 9%
     - 38%
   * - ext_hi and zone_lo write
     - 12%
     - 44%
   * - zone read (u_zone_lo, u_zone_hi)
     - 10%
     - 44%
   * - zone_hi and slip_lo write
     - 9%
     - 33%
   * - slip read (u_slip_lo, u_slip_hi)
     - 44%
     - 71%
   * - slip_hi and split write
     - 22%
     - 36%
   * - east end
     - 5%
     - 17%

At the seek-curve cut (x = 1,887 um) all nets take 64% of the horizontal tracks, and
the curve broadcast itself takes 7% at its worst cut. One copy of the curve therefore
serves all six lanes.

Scan
----

Eight chains: seven on core_clk with 975 or 976 flops each, and one of 95 flops on
reg_clk. The placement check passed (no unconstrained endpoint, no misplaced macro, no
open supply pin), the floorplan check passed, and the placed netlist was proved equal to
the RTL with scan held off.

Not run: hold, the clock tree, routing and any sign-off check of the layout.
