Revision 2 as a metal-only change
=================================

Revision 2 adds STATUS.AGED and reads 2 in CAPABILITY.REVISION. It is made on the drop's
finished layout of release 1.1 with the spare clusters, by the stage of make REV=metal
(doc/spec.rst, Revision 2). The runs below were made on the drop's database of R4, whose
design and scripts are release 1.1's.

M1: bit 17's term on a weak input
---------------------------------

The first plan searched the read terms of bit 17 three gate levels deep and found two inputs
of the a211oi that feeds the bit's flop, B1 (0.780 ns) and C1 (0.988 ns). It took C1, the
one with more slack. The change routed clean in under a minute, with no cell added, moved
or removed and four antenna violations cured by bridges, but the flow's slack on the
routed change, with sign-off's slow-corner rules, read:

::

    pin                                net                        setup ss before   after
    u_regs._0947_/C1                   metal_revision                       0.988  -0.361
    u_regs._0862_/C                    metal_status_term                    2.495   0.927

The path showed the cause. C1 was driven by an o21ai_1 beside the a211oi, and the change
made that gate drive a 160 um leg to spare_10 (42 fF, a 1.31 ns transition, 1.22 ns):

::

    14.344 v u_regs._0946_/A2 (sky130_fd_sc_hd__o21ai_1)
    15.563 ^ u_regs._0946_/Y (sky130_fd_sc_hd__o21ai_1)        1.311 slew
    15.870 v spare_10_aoi/Y (sky130_fd_sc_hd__a21oi_2)
    16.206 ^ spare_10_inv1/Y (sky130_fd_sc_hd__inv_2)
    16.636 ^ u_regs.rdata[17]$_DFFE_PP_/D                          -0.361 slack

Fix: the plan searches six levels and takes the input with the most slack. One more
candidate qualified, C1 of u_regs._0942_ with 2.482 ns.

M2: the change as planned
-------------------------

With bit 17's term on u_regs._0942_ C1, the plan is the one in the specification. The
stage (make REV=metal, about a minute on eight threads) reported:

::

    METAL 36 nets changed
    [INFO GRT-0302] Inserted 4 jumpers for 4 nets.
    [INFO DRT-0199]   Number of violations = 0.
    METAL cells 295128, 0 differences, 0 antenna violations, 0 routing violations

The plan's simulation compared all 7,091 registers of the rewired netlist with revision 2's
synthesized netlist over 1,024 random states and found them equal. The routed change kept
every new path's setup and hold positive (reports/change_slack.txt); the worst new input is
bit 6's, at 0.886 ns at ss. The design's worst setup in the flow's extraction stayed at
0.337 ns (0.339 before).

A sign-off run of M2 (``signoff run signoff/tsg.toml -D rev=metal -j 6``) before the bench
had its revision 2 patch gave:

::

    PASS  structure    6 of 6 items passed
    PASS  frozen       5 of 5 items passed
    PASS  slack        45 of 45 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    FAIL  bench        0 of 11 items passed
    ERROR record       0 of 1 items passed
    figures: ... setup_slack_ns=0.39464 hold_slack_ns=0.090132 ...

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Drop, R4
     - Revision 2, M2
   * - Cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
   * - Nets rerouted
     - 
     - 224
   * - Utilization
     - 47.904%
     - 47.904%
   * - Setup slack
     - +0.396 ns
     - +0.395 ns
   * - Hold slack
     - +0.090 ns
     - +0.090 ns
   * - DRC markers
     - 0
     - 0

The bench failed only on CAPABILITY.REVISION, which the drop's bench expects at 1, and
coverage, mutants, the gate-level runs, power and IR drop stopped with it, since they run
the bench. The record check had no row for revision 2. The frozen check passed with base
layers kept: the same cells in the same places, fill and decap included. Equivalence proved
the rewired netlist equal to revision 2's synthesized RTL, and the rtl check proved it
against revision 2's RTL.

The router moved the wires of 224 nets, the 36 that the change joins and 188 neighbours
that it led round them. The GDS comparison with the drop's (flow/gds_layers.py) found eight
of 51 layers different, all of the metal stack:

::

    LAYERS 51 compared, 8 differ: mcon.drawing met1.drawing via.drawing met2.drawing via2.drawing met3.drawing via3.drawing met4.drawing

mcon differs because the router's access to li1 pins comes down through it. nwell, diff,
tap, poly, licon1, li1, the implants, npc and hvtp are the same, and so are via4 and met5.

R5 and R6: revision 2 from a clean checkout
-------------------------------------------

R5 was ``make signoff THREADS=6 PIN_CPUS=0-11 SIGNOFF_FLAGS=--record`` on a clean clone of
commit 4397052, which holds revision 2's RTL, model and bench patches, beside the lock
folder and with an empty build folder. It built the base, the drop and revision 2 from
synthesis to GDS in 74 minutes and wrote runs/signoff.csv, whose tsg-metal rows come from
it. Its build was lost with the machine before its release run had ended. R6 repeated the
same command on a clean clone of commit 3bf6264, whose design and scripts are 4397052's,
in 90 minutes. Its record rewrote runs/signoff.csv without a change, so every figure that
the file keeps is the same in both runs. The verdicts of R6 were:

::

    SIGNOFF PASS tsg-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tsg-drop: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tsg-metal: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  frozen       5 of 5 items passed, 257 s
    PASS  mutants      2 of 2 items passed, 1181 s
    PLAN PASS 39 connections, 14 spare cells
    SCAN SHIFT PASS (2 s)
    RESET-X PASS
    spare check: passed, 46 clusters, 35323 unit cells within 300 um
    LAYERS 51 compared, 8 differ: mcon.drawing met1.drawing via.drawing met2.drawing via2.drawing met3.drawing via3.drawing met4.drawing
    frozen layout check: passed (3 s)

Every own check of the three revisions passed, their bad inputs failed as they must, and
the drop's and revision 2's frozen layout checks passed. On revision 2 the spare check ran
with the plan's used spares, and its case with a used spare wired elsewhere failed on the
two lines that the Makefile expects. The scan shift check shifted all eight chains with the
three used spare flops on them, and the four-state reset check found no unknown control
output on the RTL or on the routed netlist, STATUS.AGED included.

Sign-off's frozen check counted 0 cells added, removed, resized and moved, and 224 nets
rerouted. The flow's own comparison of the two databases (reports/change_slack.txt) counts
11 new nets and 222 rerouted, 15 of which the change joins. The plan that R6 found by
query is the one in the specification, leg for leg:

::

    LEG spare_10_oai/A1 u_regs._0628_ 174 um
    LEG spare_10_oai/A2 net705 84 um
    LEG spare_10_oai/B1 scan_link_76681 9 um
    LEG spare_10_nand0/A metal_aged_keep_n 8 um
    LEG spare_10_nand0/B metal_aged_set_n 400 um
    LEG spare_10_flop/D metal_aged_next 11 um
    LEG spare_10_nand1/A u_regs._0153_ 49 um
    LEG spare_10_nand1/B scan_link_76681 9 um
    LEG spare_10_inv0/A u_regs._0165_ 108 um
    LEG spare_10_aoi/A1 metal_capability 1 um
    LEG spare_10_aoi/A2 u_regs._0085_ 99 um
    LEG spare_10_aoi/B1 u_regs._0322_ 18 um
    LEG spare_10_inv1/A metal_revision_n 6 um
    LEG u_regs._0942_/C1 metal_revision 163 um
    LEG u_regs._0933_/B1 spare_9_hi 195 um
    LEG spare_11_inv0/A metal_status_aged_n 397 um
    LEG spare_12_aoi/A1 u_regs._0133_ 23 um
    LEG spare_12_aoi/A2 net4780 82 um
    LEG spare_12_aoi/B1 metal_status_aged 407 um
    LEG u_regs._0862_/C metal_status_term 78 um
    LEG spare_26_flop/D u_order._02458_ 214 um
    LEG spare_18_mux/S scan_link_76873 407 um
    LEG spare_18_mux/A1 u_order.best_all_key[15] 233 um
    LEG spare_18_mux/A0 scan_link_76777 5 um
    LEG spare_18_flop/D metal_offer_fresh 5 um
    LEG spare_9_inv0/A metal_offer_fresh 390 um
    LEG spare_9_nand0/A net6802 231 um
    LEG spare_9_nand0/B metal_offer_aged 3 um

The setup and hold slack of every pin on a changed net, before and after, from the flow's
extraction with sign-off's rules (Inf where the pin was a tied spare input):

::

    pin                                net                        setup ss before   after  hold ff before   after
    spare_10_oai/A1                    u_regs._0628_                          Inf   3.092             Inf   1.165
    spare_10_oai/A2                    net705                                 Inf   6.801             Inf   1.274
    spare_10_oai/B1                    scan_link_76681                        Inf  11.034             Inf    0.31
    spare_10_oai/Y                     metal_aged_keep_n                        -   3.092               -    0.31
    spare_10_nand0/A                   metal_aged_keep_n                      Inf   3.092             Inf    0.31
    spare_10_nand0/B                   metal_aged_set_n                       Inf   1.932             Inf   0.698
    spare_10_nand0/Y                   metal_aged_next                          -   1.932               -    0.31
    spare_10_flop/D                    metal_aged_next                        Inf   1.932             Inf    0.31
    spare_10_nand1/A                   u_regs._0153_                          Inf   0.886             Inf   1.992
    spare_10_nand1/B                   scan_link_76681                        Inf   7.386             Inf   0.975
    spare_10_nand1/Y                   metal_status_aged_n                      -   0.886               -   0.975
    spare_10_inv0/A                    u_regs._0165_                          Inf   2.749             Inf    1.53
    spare_10_inv0/Y                    metal_capability                         -   2.749               -    1.53
    spare_10_aoi/A1                    metal_capability                       Inf   2.749             Inf    1.53
    spare_10_aoi/A2                    u_regs._0085_                          Inf    5.78             Inf   1.535
    spare_10_aoi/B1                    u_regs._0322_                          Inf   2.304             Inf   0.738
    spare_10_aoi/Y                     metal_revision_n                         -   2.304               -   0.738
    spare_10_inv1/A                    metal_revision_n                       Inf   2.304             Inf   0.738
    spare_10_inv1/Y                    metal_revision                           -   2.304               -   0.738
    u_regs._0942_/C1                   metal_revision                       2.482   2.304           0.757   0.738
    u_regs._0933_/B1                   spare_9_hi                           0.926     Inf           2.123     Inf
    spare_11_inv0/A                    metal_status_aged_n                    Inf   0.886             Inf   0.975
    spare_11_inv0/Y                    metal_status_aged                        -   0.886               -   0.975
    spare_12_aoi/A1                    u_regs._0133_                          Inf    1.99             Inf   1.254
    spare_12_aoi/A2                    net4780                                Inf    7.65             Inf   1.107
    spare_12_aoi/B1                    metal_status_aged                      Inf   0.886             Inf   0.975
    spare_12_aoi/Y                     metal_status_term                        -   0.886               -   0.975
    u_regs._0862_/C                    metal_status_term                    2.495   0.886           0.996   0.975
    spare_26_flop/D                    u_order._02458_                        Inf    7.88             Inf   0.696
    spare_18_mux/S                     scan_link_76873                        Inf   7.948             Inf   0.674
    spare_18_mux/A1                    u_order.best_all_key[15]               Inf   8.137             Inf   0.606
    spare_18_mux/A0                    scan_link_76777                        Inf   9.034             Inf   0.493
    spare_18_mux/X                     metal_offer_fresh                        -   7.948               -   0.493
    spare_18_flop/D                    metal_offer_fresh                      Inf   9.014             Inf   0.493
    spare_9_inv0/A                     metal_offer_fresh                      Inf   7.948             Inf   0.698
    spare_9_inv0/Y                     metal_offer_aged                         -   7.948               -   0.698
    spare_9_nand0/A                    net6802                                Inf   1.932             Inf   0.993
    spare_9_nand0/B                    metal_offer_aged                       Inf   7.948             Inf   0.698
    spare_9_nand0/Y                    metal_aged_set_n                         -   1.932               -   0.698

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, R6)
     - Drop
     - Revision 2
   * - Cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
   * - Spares used
     - 
     - 14 in spare_9, 10, 11, 12, 18 and 26
   * - Nets rerouted
     - 
     - 224
   * - Utilization
     - 47.904%
     - 47.904%
   * - Setup slack
     - +0.396 ns
     - +0.395 ns
   * - Hold slack
     - +0.090 ns
     - +0.090 ns
   * - Power (workload, tt)
     - 76.21 mW
     - 76.21 mW
   * - IR drop, VPWR and VGND
     - 2.75%, 2.55%
     - 2.75%, 2.55%
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - Coverage, lines and branches
     - 100% (953, 510)
     - 100% (963, 514)
   * - Mutants, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - Bench time, all runs
     - 15.1 s, eleven runs
     - 15.2 s, twelve runs

Both columns are from R6. The
worst setup path of revision 2 is the drop's (u_order.point[14].distance[2] to a lane's
excess register), and no changed pin comes within 0.49 ns of it. The picture below shows
the change in green over the drop's cells, with every spare cluster in magenta
(flow/picture_change.tcl, R6).

.. image:: change-metal.png

The release run followed on R6's build, with the release bars and the record compared
with runs/signoff.csv (28 minutes)::

    signoff run signoff/tsg.toml -D rev=metal --release -j 6 --out build/metal/signoff/release-metal
    PASS  frozen       5 of 5 items passed
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS tsg-metal: 31 passed; not applicable: rebuilt, levels, faults

The survivors of the mutant check (0, 7, 26 and 27, and control mutant 94) were decided
afterwards on revision 2's RTL by ``make survivors REV=metal`` ("5 passed, 0 failed", and
"0 passed, 5 failed" for its bad mutants, runs/survivors.rst). Mutant 94 is proved only with
test_mode at 0: in scan capture it shows, and the bench has no test for it. The AGED flag's
definition in the one corner of review row R42 awaits the customer's confirmation.
