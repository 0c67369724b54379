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
