Release 1.0
===========

Release 1.0 holds both revisions, the base and the final drop, signed off from one clean
checkout. Three whole runs of ``make signoff`` led to it, each on a clean clone of main beside
the lock folder with an empty build folder, on six layout threads (``THREADS=6
PIN_CPUS=0-11``). Each run builds the base's layout first and then runs the two sign-off
variants and their own checks side by side.

S5: first whole run of the drop
-------------------------------

S5 ran commit 38768d5 without ``--record``. The base passed every check but one. Its setup
slack had moved from S4's +0.125 ns to +0.443 ns with the setup ECO round, which is more than
the record check's 2% of the period::

    FAIL  record       22 of 23 items passed
      setup_slack_ns   0.44254, recorded as 0.12521 (within 0.267)

The drop passed timing, limits, antennas, clocks, LVS, the frozen check and the utilization
check (47.91%). Its bench failed three runs as listed in signoff/pending, and the gate-level
runs, the power and IR checks (which replay the workload) and the goals (which read its
figures) failed with them. DRC found one marker that no earlier run had shown::

    FAIL  drc          3 of 4 items passed
      rule/npc.2 fail 1 of 'npc.2 : min. npc spacing ...' at (2231.08, 556.11) in tsg_top

A repair buffer (buf_1) abutted an and2_0 in lane 2. The flow kept a site free beside conb_1
and o21ai_0, the two cells of the base's earlier markers. flow/npc_pairs.py abuts every pair of
masters in the layout in both mirrorings and checks the merged n-implant for 0.27 um spacing.
It finds 17 pairs, and every one holds and2_0 or conb_1, so those two are now the spaced cells
(``make npc-pairs``). On S5's layouts its listing of abutting pairs names exactly the marker's
two cells on the drop and none on the base.

S6: the implant fix
-------------------

S6 ran commit 73fb179. The base ended ``SIGNOFF PASS tsg-base: 30 passed``, with setup
+0.323 ns, hold +0.099 ns, IR drop 2.72% and 47.41%. On the drop the DRC passed, and a new
miss appeared at the typical corner::

    FAIL  clocks       14 of 16 items passed
      fail slew/func/tt_025C_1v80: 153.24 ps (at most 150), u_order.lane[1].u_lane.seek5[8]$_DFF_P_/CLK; 5 of 7088 pins over

S5 had read 137 ps at the same check. All five pins sit on one leaf of a lane clock gate, 12
pins over 290 x 230 um and 580 um of routed wire from a clkbuf_16. A tighter sink slew aim
(0.25 ns instead of 0.30 ns at ss) built exactly the same tree on both revisions, so the leaf's
span was the cause. With sink clusters held to 200 um the drop has 956 leaves instead of 758,
and the worst clock pin reads 119 ps. The extra leaf buffers cost 0.12 points of utilization.

.. list-table:: Drop, sign-off on the working build (slack, clocks, electrical, antenna)
   :header-rows: 1

   * - Clusters
     - Worst clock pin, typical
     - Setup
     - Hold
     - Utilization
   * - unbounded (S6)
     - 153 ps, 5 pins over
     - +0.458 ns
     - +0.066 ns
     - 47.85%
   * - 200 um
     - 119 ps
     - +0.217 ns
     - +0.100 ns
     - 47.97%

The base with the same change read 119 ps, setup +0.477 ns, hold +0.103 ns and 47.32%.

Between S6 and R1 the drop's bench was finished. Its ranking run looked for takes at fixed
places in the log of takes, and its aging streams ran on a held port, so no aged command was
known. The streams now force every far command of a batch (30 of 30) with the take edges
known. Every run passes, with coverage of 100% of lines and branches and 26 of 30 mutants
(19 of 20 in control).

R1: release run
---------------

R1 ran ``make signoff THREADS=6 PIN_CPUS=0-11 SIGNOFF_FLAGS=--record`` on a clean clone of
commit 03819e7 (52 minutes). Both variants and every own check passed::

    SIGNOFF PASS tsg-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tsg-drop: 30 passed; not applicable: rebuilt, levels, faults, record
    frozen layout check: passed (7 s)

The record check is not applicable in a run that writes the record. The own checks of each
revision passed: scan shift through all eight chains (with the swapped and tied netlists
failing), four-state reset on RTL and routed netlist (with the run without reset failing),
utilization and cells (with the bad floorplan failing), the clock report, the hand-off views
with their stand-alone constraints (with the bad abstract failing), and for the drop the
frozen comparison with its five bad layouts failing. runs/signoff.csv holds R1's figures of
both variants.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final drop
   * - Setup, all modes and corners
     - +0.477 ns
     - +0.217 ns
   * - Hold
     - +0.103 ns
     - +0.100 ns
   * - Scan shift setup (ss)
     - +10.392 ns
     - +7.595 ns
   * - Worst clock pin slew, typical
     - 119 ps
     - 119 ps
   * - Static IR drop, VPWR and VGND
     - 2.72%, 2.53%
     - 2.74%, 2.54%
   * - Power on the workload (typical)
     - 73.52 mW
     - 75.77 mW
   * - Utilization, routed
     - 47.32%
     - 47.97%
   * - Utilization, synthesized netlist
     - 44.00%
     - 44.28%
   * - Cells, synthesized
     - 34,502
     - 35,984
   * - Wire length
     - 3.567 m
     - 4.262 m
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - Bench runs, simulated time
     - 9 runs, 11.9 s
     - 11 runs, 18.2 s
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - Mutants, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 19 of 20
   * - track_segment_rate, rerank_cycles
     - 1.0, 14
     - 1.0, 15

The bench times are the sum of the runs' simulator wall times in R1's bench logs, with the
machine running both variants at once. The drop's 47.97% leaves 0.03 points under the
specification's 48%. The IR and power figures rest on the typical-only memory view and are
estimates, as are all paths at the memory pins.

Release runs
------------

On R1's build the release bars were run for each variant, with nothing open in
signoff/pending::

    signoff run signoff/tsg.toml -D rev=base -j 6 --release --out build/signoff/release-base
    SIGNOFF PASS tsg-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff run signoff/tsg.toml -D rev=drop -j 6 --release --out build/drop/signoff/release-drop
    SIGNOFF PASS tsg-drop: 31 passed; not applicable: rebuilt, levels, faults

The record check passed 23 of 23 items in each, against the file that R1 had just written.
The base took 32 minutes and the drop 36, side by side.

Not checked by any of these runs: metal density (the deck leaves it out), the memories'
insides (black boxes in DRC and LVS), reset release at more than one phase, and scan shift
with timing (the shift check is a logical simulation). The surviving mutants of the drop
(0, 7, 26 and 27, and control mutant 94) were read against the RTL but not proved, unlike the
base's four in runs/survivors.rst.

After R1, ``.ci/run`` on a clean clone of commit da10566 with an empty home folder passed in
10 minutes, both revisions.
