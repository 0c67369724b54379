Runs
====

Each row is one run of the flow. Its record, where it decided something, follows the
table. Timing is setup at ss_100C_1v60 with 5% derates and 0.4 ns uncertainty, and clocks
are ideal before the clock tree. runs/signoff.csv holds the figures of the base and the
drop from the release run R3 (release 1.1) and those of revision 2 from R5 (release 1.2),
written by the sign-off command's record option (``SIGNOFF_FLAGS=--record``). Later whole
runs are held within 2% of them. R4 gave the same figures as R3 to the digits kept, and
R5 and R6 gave the same figures for all three revisions. R7 (release 1.3) gave them again
and wrote the speed grade's rows, and R8 and R9 (release 1.3.1) rebuilt the same four layouts,
byte for byte. R11 (release 1.4) rewrote the speed grade's rows for its new layout and left
the three released revisions' rows as they were. The record option keeps no coverage or mutant figure, so those stand in the
records. The routing runs' earlier rows (R0 to R8, R10) are in
their record.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area
   * - trial-synthesis
     - 75f0106
     - synthesis, LANES 6 to 9
     - -2.57 (synthesis estimate)
     - -443.5
     - not run
     - not run
     - not run
     - 345,758 um2 of cells at LANES 6
   * - trial-placement
     - 75f0106
     - global placement, scan stitched
     - +0.320
     - 0
     - not run
     - 0 (global route estimate)
     - not run
     - 46.3% utilization
   * - routing R9
     - flow files of 4a6a58a, placement density 0.4
     - GDS, whole sign-off run
     - +0.204 (sign-off, all corners)
     - 0
     - +0.097
     - 278 over the adjusted capacity, no edge short of tracks
     - 0 router, 2 npc.2 (KLayout)
     - 47.4% utilization
   * - routing R11
     - 4a6a58a
     - GDS, sign-off of antenna, timing, routing, drc and lvs
     - +1.039 (sign-off, all corners)
     - 0
     - +0.120
     - 233 over the adjusted capacity, no edge short of tracks
     - 0 router, 0 KLayout
     - 47.6% utilization

   * - first pass S1
     - 3fe94e6 with the chain order file
     - GDS, whole sign-off run
     - +1.039 (sign-off, all corners)
     - 0
     - +0.120
     - 233 over the adjusted capacity, no edge short of tracks
     - 0 router, 0 KLayout
     - 47.6% utilization
   * - first pass S2
     - f9aac4f, clean clone, make signoff
     - GDS, whole sign-off run and own checks
     - +0.489 (sign-off, all corners)
     - 0
     - +0.125
     - 202 over the adjusted capacity, no edge short of tracks
     - 0 router, 0 KLayout
     - 47.6% utilization

   * - first pass S3
     - 79ceeb5, clean clone, make signoff
     - GDS, whole sign-off run and own checks
     - +0.489 (sign-off, all corners)
     - 0
     - +0.125
     - 202 over the adjusted capacity, no edge short of tracks
     - 0 router, 0 KLayout
     - 47.6% utilization

   * - base closure S4
     - 15ecfc8, clean clone, make signoff-rev REV=base with --record, then --release
     - GDS, whole sign-off run, own checks and release run
     - +0.125 (sign-off, all corners)
     - 0
     - +0.079
     - 277 over the adjusted capacity, no edge short of tracks
     - 0 router, 0 KLayout
     - 47.30% utilization

   * - final drop D1
     - flow of 7daed6d, working build
     - GDS, sign-off timing, limits, antennas and clocks
     - +0.205 (sign-off, all corners)
     - 0
     - +0.102
     - 7,775 over the adjusted capacity, no edge short of tracks
     - 0 router
     - 47.91% utilization

   * - release S5, base and drop
     - 38768d5, clean clone, make signoff
     - GDS, whole sign-off of both variants and own checks
     - base +0.443, drop +0.205 (sign-off, all corners)
     - 0
     - base +0.080, drop +0.102
     - drop 7,775 over the adjusted capacity, no edge short of tracks
     - base 0, drop 1 npc.2 (KLayout)
     - 47.31% and 47.91% utilization
   * - release S6, base and drop
     - 73fb179, clean clone, make signoff
     - GDS, whole sign-off of both variants and own checks
     - base +0.323, drop +0.458
     - 0
     - base +0.099, drop +0.066
     - 172 and 7,833 over the adjusted capacity, no edge short of tracks
     - 0 and 0
     - 47.41% and 47.85% utilization
   * - release R1, base and drop
     - 03819e7, clean clone, make signoff with --record
     - GDS, SIGNOFF PASS of both variants, own checks, frozen check
     - base +0.477, drop +0.217
     - 0
     - base +0.103, drop +0.100
     - 266 and 7,480 over the adjusted capacity, no edge short of tracks
     - 0 and 0
     - 47.32% and 47.97% utilization

   * - release 1.0 rebuilt B0
     - 794b7d7, layouts only
     - GDS, no sign-off
     - base +0.492, drop +0.520 (flow, nominal)
     - 0
     - base +0.105, drop +0.101 (flow)
     - not read
     - 0 router
     - 47.32% and 47.97% utilization
   * - levers S7 (x1, x3, x4)
     - scratch copies of the flow, spares, sizing back, buf_2 ports
     - GDS, no sign-off
     - not compared (flow only)
     - 0
     - not compared
     - not read
     - 0 router
     - drop 48.09%, 47.89%, 47.84%
   * - working build S8
     - spares, decap and repairs before the review's fixes
     - GDS, sign-off of placement, structure, electrical, clocks, crossings, routing, equiv
     - base +0.578, drop +0.472 (flow)
     - 0
     - base +0.115, drop +0.103 (flow)
     - not read
     - 0 router; drop slew 1.525 ns at sign-off
     - 47.39% and 47.88% utilization
   * - release 1.1 R2
     - 1040612, clean clone, make signoff with --record
     - GDS, whole sign-off of both variants and own checks
     - base +0.612, drop +0.456 (flow)
     - 0
     - base +0.124, drop +0.031 (flow)
     - not read
     - base 6, drop 5 mcon cut spacing on spare tie nets (router check and KLayout)
     - 47.49% and 47.90% utilization
   * - release 1.1 R3
     - 026b3c9, clean clone, make signoff with --record
     - GDS, SIGNOFF PASS of both variants, own checks, frozen check
     - base +0.422, drop +0.396
     - 0
     - base +0.118, drop +0.090
     - not read
     - 0 and 0
     - 47.42% and 47.90% (47.904) utilization
   * - release 1.1 R4
     - a1c6074 (026b3c9's design and scripts), clean clone, make signoff, then a release run of each variant
     - GDS, SIGNOFF PASS of both variants with the record check, own checks, frozen check, release runs
     - base +0.422, drop +0.396
     - 0
     - base +0.118, drop +0.090
     - not read
     - 0 and 0
     - 47.42% and 47.90% (47.904) utilization
   * - revision 2 M1
     - 9aa5387's stage with a three-level search, on R4's drop database
     - metal-only change routed, flow slack
     - -0.361 at bit 17 of the register file's read data (flow, sign-off's slow rules)
     - not read
     - not read
     - 0 (incremental route)
     - 0 router, 0 antenna
     - 47.90%, no cell added, moved or removed
   * - revision 2 M2
     - 9aa5387 (six-level search), on R4's drop database; sign-off of revision 2 before its bench patch
     - metal-only change routed, whole sign-off of revision 2
     - +0.395 (sign-off)
     - 0
     - +0.090 (sign-off)
     - 0 (incremental route)
     - 0 router, 0 DRC, LVS clean
     - 47.904% utilization, no cell added, moved, removed or resized; 224 nets rerouted
   * - release 1.2 R5
     - 4397052, clean clone, make signoff with --record
     - GDS, SIGNOFF PASS of base, drop and revision 2, own checks, both frozen checks
     - base +0.422, drop +0.396, revision 2 +0.395
     - 0
     - base +0.118, drop +0.090, revision 2 +0.090
     - not read
     - 0, 0 and 0
     - 47.42%, 47.90% and 47.90% (47.904) utilization
   * - release 1.2 R6
     - 3bf6264 (4397052's design and scripts), clean clone, make signoff with --record, then the release run of revision 2
     - GDS, SIGNOFF PASS of the three revisions, own checks, both frozen checks, release run
     - base +0.422, drop +0.396, revision 2 +0.395
     - 0
     - base +0.118, drop +0.090, revision 2 +0.090
     - not read
     - 0, 0 and 0
     - 47.42%, 47.90% and 47.90% (47.904) utilization
   * - speed grade T1
     - c243335
     - placement at 12.5 ns, ideal clocks
     - +0.105 (flow)
     - 0
     - not run
     - not run
     - not run
     - 36,418 cells, 359,616 um2 synthesized; 46.85% placed
   * - speed grade F1
     - c243335, 8 threads
     - GDS at 12.5 ns, sign-off timing, electrical and placement
     - +0.136
     - 0
     - +0.059
     - 9,505 gcell edges over adjusted capacity, none full
     - not run
     - 48.08% utilization
   * - speed grade F4
     - edbdcb5 with size-down and detour rounds, from F1's routed database
     - GDS, sign-off timing, placement, power and IR
     - +0.122
     - 0
     - +0.054
     - as F1
     - not run
     - 47.97% utilization, taps moved (placement failed), IR 2.9986%
   * - speed grade F5
     - F4's flow with slack spent for area, 6 threads
     - global route, stopped
     - -0.168 (flow)
     - -0.99 (flow)
     - +0.103 (flow)
     - 9,276 gcell edges
     - not run
     - 48.05% at global route
   * - speed grade F6
     - ec7f0f8 (curve fence), 6 threads
     - GDS, whole sign-off
     - +0.228
     - 0
     - +0.098
     - 806 gcell edges over adjusted capacity, none full
     - 0
     - 47.80% utilization, IR 2.94%; bench reset runs fail
   * - release 1.3 R7
     - 6d1501a, clean clone, make signoff with --record, four revisions
     - GDS, SIGNOFF PASS of the base, the drop and revision 2, SIGNOFF OPEN of the speed grade (bench reset runs open), own checks, three frozen checks
     - base +0.422, drop +0.396, revision 2 +0.395, speed grade +0.228
     - 0
     - base +0.118, drop +0.090, revision 2 +0.090, speed grade +0.098
     - speed grade 806 gcell edges over adjusted capacity
     - 0 in each
     - 47.42%, 47.90%, 47.90% and 47.80% utilization
   * - release 1.3.1 R8
     - 904747f, clean clone, make signoff with --record, four revisions
     - GDS, SIGNOFF PASS of the base, the drop and revision 2, SIGNOFF FAIL of the speed grade (coverage: the reset sweep's step 19 in the coverage build)
     - as R7
     - 0
     - as R7
     - as R7
     - 0 in each
     - as R7, the same finished DEFs
   * - release 1.3.1 R9
     - 8ac0d30, clean clone, make signoff with --record, four revisions
     - GDS, SIGNOFF PASS of all four revisions, own checks, three frozen checks
     - as R7
     - 0
     - as R7
     - as R7
     - 0 in each
     - as R7, the same finished DEFs
   * - power P1
     - 114aec6 with synthesis gating (the flow of 6c0c52e)
     - GDS; sign-off of the speed grade, 30 checks passed, record failed on two moved figures
     - +0.303 (sign-off, all corners)
     - 0
     - +0.087
     - 601 tracks on 531 edges, 0 short of tracks
     - 0 router, 0 KLayout
     - 47.61% utilization; logic power 15.980 mW, drop 2.950% and 2.736%
   * - power P2 to P8
     - P1 with clock tree, rule or gate settings (runs, Power of the speed grade)
     - finished database (P2, P3, P4, P7, P8) or the clock tree (P5, P6)
     - -0.470 to +0.540 (flow)
     - 0 to -27.7
     - +0.074 to +0.108
     - up to 1,489 tracks on 1,186 edges (P7)
     - not run
     - 47.83% to 48.30%; insertion 3.49 to 6.01 ns
   * - release 1.4 R10
     - 6c0c52e, clean clone, make signoff with --record
     - cut off with its machine before its end; its build and logs were lost
     - not used
     - not used
     - not used
     - not used
     - not used
     - not used
   * - release 1.3.1 rebuilt B1
     - 8ac0d30, clean clone beside the current lock, the finished DEFs of the four revisions, then
       sign-off's slack, electrical and clocks checks of the speed grade
     - GDS, no whole sign-off
     - speed grade +0.22755 (sign-off), R9's
     - 0
     - speed grade +0.098242, R9's
     - not read
     - not run
     - the base's, the drop's and revision 2's finished DEFs equal R11's byte for byte
   * - release 1.4 R11
     - 0246eec (6c0c52e's design and scripts), clean clone, make signoff with --record, four
       revisions, then the release run of the speed grade
     - GDS, SIGNOFF PASS of all four revisions, own checks, three frozen checks, release run
     - base +0.422, drop +0.396, revision 2 +0.395, speed grade +0.303
     - 0
     - base +0.118, drop +0.090, revision 2 +0.090, speed grade +0.087
     - not read
     - 0 in each
     - 47.42%, 47.90%, 47.90% and 47.61%; speed grade logic power 15.980 mW, drop 2.950% and 2.736%

Records
-------

.. toctree::

   trial-synthesis
   trial-placement
   routing
   first-pass
   area-growth
   closure
   survivors
   drop-layout
   release
   release-1.1
   revision-2
   speed-grade
   power
