Power of the speed grade
========================

Release 1.4 takes logic power back from the 80 MHz speed grade (tsg-fast) with revision 2's
RTL, the bench and the limits unchanged. The aim is 15.7 mW of logic power on the workload at
the typical corner, from 17.42 mW, and 2.85% of static drop on each rail, from 2.94% and
2.73% (specification, Speed grade, Power). Every figure below is from sign-off's power table
(power/instances.tsv) and report, grouped by checks/logic_power.py, which make logic-power runs
on each sign-off of the speed grade.

Release 1.3.1's layout
----------------------

We read R9's finished layout (design and scripts of 8ac0d30) first. Sign-off's own groups give
9.234 mW in the clock network, 7.482 mW in sequential cells and 0.700 mW in combinational
cells, 17.416 mW of logic in all. The memories take 63.4 mW more, their typical Liberty power
on the workload plus 5.4 mW each.

The clock splits as below.

.. list-table:: R9, core_clk by subtree (typical corner, workload)
   :header-rows: 1

   * - Part
     - Cells
     - Power (mW)
   * - Flops behind no gate
     - 1,750
     - 5.844
   * - Flops behind an instantiated gate
     - 5,289
     - 1.539
   * - Gates
     - 132
     - 0.449
   * - Buffers ahead of the gates: clkbuf_16, clkbuf_8, clkbuf_4
     - 165, 87, 136
     - 5.715, 1.351, 0.740
   * - Buffers behind the gates: clkbuf_16, clkbuf_8, clkbuf_4
     - 282, 360, 165
     - 0.677, 0.216, 0.017

The tree ahead of the gates has 12 levels from the root buffer. Levels 9 to 11 hold 188 of its
388 buffers and 4.28 mW, and the tree has 67.7 mm of wire. The gated subtrees have up to five
levels and 201 mm of wire, which hardly switch. The
insertion at ss is 3.754 ns at the mean, the skew at the port registers 0.213 ns and the
clock-pin slew at typical 122 ps (sign-off's clocks check).

The data side moves little. The register groups behind no gate change in at most 5% of the
cycles (u_order.stage_pass, 0.050 at its busiest bit), most in under 1%. The strongest data net
outside the clock switches 2.3 uW (u_xlate.state[2]), and 678 pF of signal wire at the typical
corner goes with the whole 0.70 mW of combinational power.

So the 1.72 mW can only come from the clock. A flop on the running clock costs 3.3 uW in its
clock pin and about 4 uW of the tree ahead of the gates, and one behind a shut gate 0.3 uW.
About 250 to 400 flops taken off the running clock, or a fifth of that tree, would reach the aim.

Runs
----

Each run is the speed grade's full flow to the finished database, on the working tree of
114aec6 with the change named, judged at global route and then by sign-off's power and ir
checks (``signoff run --only power`` or ``--only ir``, each with its own --out). P1 was laid
out twice, with 4 and with 6 threads, and the two finished DEFs are identical.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route: setup, hold, overflow, utilization
     - Finished: setup, hold, utilization, insertion
     - Logic power
     - Verdict
   * - R9
     - release 1.3.1
     - +0.507, +0.106, 954 tracks on 806 edges, 47.89%
     - +0.463, +0.108, 47.80%, 3.720 ns
     - 17.416 mW, IR 2.938% / 2.725%
     - reference
   * - P1
     - synthesis infers gates (sdlclkp_1) for enable registers behind no gate
     - +0.612, +0.105, 601 tracks on 531 edges, 47.70%
     - +0.497, +0.101, 47.61%, 3.487 ns
     - 15.980 mW, IR 2.950% / 2.736%
     - kept
   * - P2
     - P1 with clkbuf_16 only at the root
     - -0.606 (TNS -28.0), +0.113, 48.10%
     - -0.470, +0.078, 48.30%, 6.011 ns
     - not measured
     - rejected: setup, area, insertion
   * - P3
     - P1 with leaf clusters of 16 sinks on clkbuf_8
     - +0.595, +0.107, 47.88%
     - +0.522, +0.074, 47.84%, 4.323 ns
     - not measured
     - rejected: insertion
   * - P4
     - P1 with clkbuf_8 at the leaves
     - -0.087, +0.093, 47.87%
     - +0.287, +0.102, 47.83%, 4.553 ns
     - not measured
     - rejected: insertion
   * - P5
     - P1 with leaf clusters of 16 sinks
     - tree at 4.352 ns (mean, ss), stopped after the tree
     - not run
     - not measured
     - rejected: insertion
   * - P6
     - P1 with a skew bound of 0.30 ns
     - the tree equal to P1's (0.261 ns of skew either way), stopped after the tree
     - not run
     - not measured
     - no effect
   * - P7
     - P1 with non-default rules on every level of the tree
     - +0.011, +0.107, 1,489 tracks on 1,186 edges, 47.71%
     - +0.370, +0.076, 48.03%, 3.488 ns
     - not measured
     - rejected: area
   * - P8
     - P1 with up to 70 bits behind one synthesized gate (8 gates in place of 28), each
       with its subtree built below it
     - +0.081, +0.108, 47.93%
     - +0.540, +0.105, 47.83%, 4.273 ns
     - not measured
     - rejected: insertion

Setup and hold are the flow's at ss and ff on extracted wires, insertion the flow's mean at ss
over every core_clk sink.

Synthesis gating (P1)
---------------------

Synthesis takes 575 register bits as candidates. It puts 28 gates of sdlclkp_1 on 294 of them:
the seven capture registers beside the memories and the second entry of the command skid
buffer. It keeps the multiplexer on 86 bits whose enable it finds late or untimed, and leaves
195 bits as they are. The 703 other enable bits behind no gate (the merge engine's extent and
band words, the output port word, the register file) are not offered as candidates. Its
netlist has 36,322 cells and 358,558 um2, against R9's 36,418 cells and 359,616 um2.

The gates come with their test enable tied low. The scan stage puts it on scan_en (28 gates),
as on the RTL's gates. The equivalence check proves the synthesized, the placed and the
finished netlists equal to the RTL with the synthesis hints, and the scan shift passes through
all eight chains and the four-state reset check on the finished netlist.

.. list-table:: P1 against R9, core_clk by subtree
   :header-rows: 1

   * - Part
     - R9: cells, mW
     - P1: cells, mW
   * - Flops behind no gate
     - 1,750, 5.844
     - 1,457, 4.904
   * - Flops behind a gate
     - 5,289, 1.539
     - 5,583, 1.680
   * - Gates
     - 132, 0.449
     - 160, 0.541
   * - Buffers ahead of the gates
     - 388, 7.806
     - 471, 7.057
   * - Buffers behind the gates
     - 807, 0.910
     - 794, 0.945

P1's logic power is 15.980 mW, with 8.606 mW in the clock network, 6.684 mW sequential and
0.690 mW combinational. The tree ahead of the gates has fewer large buffers (66 clkbuf_16
against 165) and more small leaves (314 clkbuf_4, most with 3 to 8 sinks), and its insertion
is lower.

The drop rose to 2.950% on VPWR (53.1 mV) and 2.736% on VGND, at the supply pin of u_slip_lo,
the same worst point as R9's, and it rose at the supply pins of all seven memories (by 0.06 to
0.25 mV). The new placement moves logic power towards the memory row: 1.8 mW more below
y = 700 um and 3.3 mW less north of y = 800 um. The memories' own 63.4 mW enter the grid along
that row, so the logic beside them counts most.

.. list-table:: Drop at the memories' VPWR pins, worst pin of each (mV)
   :header-rows: 1

   * - Memory
     - R9
     - P1
   * - u_ext_lo
     - 24.75
     - 24.82
   * - u_ext_hi
     - 40.09
     - 40.24
   * - u_zone_lo
     - 48.22
     - 48.42
   * - u_zone_hi
     - 51.92
     - 52.17
   * - u_slip_lo
     - 52.89
     - 53.10
   * - u_slip_hi
     - 45.22
     - 45.34
   * - u_split
     - 30.02
     - 30.08

Sign-off of P1 (``signoff run signoff/tsg-fast.toml -D rev=fast -j 8`` on P1's files) passed
30 checks and failed the record check alone, on two figures that the new layout moves:
wire_length_um (3.7665e6 against 3.9419e6) and excepted_endpoints (3,076 against 3,070). The
exceptions are the same ten; their endpoints changed with the netlist (the reset port's
maximum delay reaches 9 endpoints in place of 8, since a u_regport gate input was mapped
anew). Setup is +0.303 ns and hold +0.087 ns, the insertion at ss 3.509 ns, the port
registers within 0.427 ns of the mean (u_segout.port_word[32], at most 0.5 ns) and the
clock-pin slew 122 ps at typical.

::

    PASS  power        4 of 4 items passed, 580 s
    PASS  ir           2 of 2 items passed, 674 s
    drop/VPWR pass 2.9499 % (at most 3), 53.1 mV at u_slip_lo.u_sram (2488.49, 384.27)
    clocks port_skew/func/ss_100C_1v60/core_clk pass 0.4267 ns (at most 0.5),
        u_segout.port_word[32]$_DFFE_PP_/CLK at 3.936, mean 3.509; 0 of 182 port registers over

The hints of the gated netlist name a key that the equivalence job needs
(``clock_gates: as_enables``). The first proofs passed without it, and the job now carries every
key that the hints name.

Clock tree settings (P2 to P8)
------------------------------

The tree builder sizes by load and balances the gated branches against the rest. Without
clkbuf_16 (P2) the insertion grew to 6.0 ns, which setup could not absorb. A leaf cell or a leaf size (P3 to P5) made it add levels to keep the
balance, to 4.3 to 4.6 ns, over R9's 3.754 ns. The skew bound (P6) did not bind. Clock rules
on every level (P7) took routing tracks from the band, so repair added area to 48.03%. Fewer
synthesized gates with a subtree each (P8) saves 20 gates on the running clock, but the subtrees
have to be balanced too, and the tree came out at 4.27 ns. None of these is kept, and the
tree's settings stay the 75 MHz part's.

Release run R11
---------------

R11 is ``make signoff THREADS=6 PIN_CPUS=0-11 SIGNOFF_FLAGS=--record`` on a clean clone of
0246eec (the design and scripts of 6c0c52e) beside the lock, with an empty build folder (84 min).
It ended ``SIGNOFF PASS`` for tsg-base (29 checks), tsg-drop, tsg-metal and tsg-fast (30 checks
each), and every own check of the four revisions passed, the logic-power check with its two
listed misses open. The speed grade's finished DEF is P1's layout again, with the same
sign-off figures. The finished DEFs of the base, the drop and revision 2 equal byte for byte
those that a clone of 8ac0d30 (release 1.3.1) builds beside the same lock (run B1). B1's speed
grade gives R9's sign-off setup and hold (+0.22755 and +0.098242 ns) to the digit, so release
1.3.1's layout stays buildable from its commit. An earlier run of the same commit, R10, was
cut off with its machine, and none of its figures is used.

.. list-table:: The speed grade, release 1.3.1 (R9) against release 1.4 (R11)
   :header-rows: 1

   * - Figure
     - R9
     - R11
     - Aim or bar
   * - Logic power on the workload, typical corner
     - 17.416 mW
     - 15.980 mW (clock 8.606, sequential 6.684, combinational 0.690)
     - 15.7 mW or less: missed, listed
   * - Of it, clock network
     - 9.234 mW
     - 8.606 mW
     - 
   * - Power on the workload with the memories
     - 80.838 mW
     - 79.402 mW
     - 
   * - Static drop, VPWR and VGND
     - 2.938% and 2.725%
     - 2.950% and 2.736%
     - 2.85% or less on each: VPWR missed, listed; VGND met
   * - Setup at 12.5 ns, every mode and corner (WNS, TNS at ss)
     - +0.228 ns, 0
     - +0.303 ns, 0
     - 0 or more, with +0.100 ns left after power measures: met, no slack spent
   * - Hold
     - +0.098 ns
     - +0.087 ns
     - +0.050 ns or more: met
   * - Routed utilization
     - 47.795%
     - 47.609%
     - 48% or less: met
   * - core_clk insertion at ss, mean over registers
     - 3.754 ns
     - 3.509 ns
     - no more than R9's: met
   * - core_clk port register skew at ss
     - 0.213 ns
     - 0.427 ns (u_segout.port_word[32])
     - 0.5 ns
   * - DRC, LVS, antennas, electrical, frozen layout
     - pass
     - pass (0 KLayout markers, 0 opens and shorts, 0 antenna nets, 19 of 19 electrical items, 0 frozen changes)
     - pass
   * - Clock buffers on core_clk, ahead of and behind the gates
     - 388 and 807 (1,195)
     - 471 and 794 (1,265)
     - 
   * - Clock gates on core_clk
     - 132
     - 160 (28 sdlclkp from synthesis)
     - 
   * - core_clk flops behind a gate, behind none
     - 5,289 and 1,750
     - 5,583 and 1,457
     - 
   * - Signal wire capacitance, typical and slow extraction
     - 678 pF at typical
     - 634.0 and 693.1 pF
     - 
   * - Wire length (sign-off)
     - 3.942 m
     - 3.766 m
     - 
   * - Synthesized cells
     - 36,418
     - 36,322
     - 

From R11's sign-off report of tsg-fast (power, ir and clocks checks)::

    total       pass  79.4 mW on the run test=workload, mode func, corner tt_025C_1v80
    annotated   pass  100 % (at least 95), of 174924 pins
    drop/VGND   pass  2.7363 % (at most 3), 49.3 mV at u_slip_lo.u_sram (2488.49, 384.27)
    drop/VPWR   pass  2.9499 % (at most 3), 53.1 mV at u_slip_lo.u_sram (2488.49, 384.27)
    port_skew/func/ss_100C_1v60/core_clk  pass  0.4267 ns (at most 0.5),
        u_segout.port_word[32]$_DFFE_PP_/CLK at 3.936, mean 3.509; 0 of 182 port registers over
    slew/func/tt_025C_1v80  pass  121.95 ps (at most 150), u_merge.partial_low[19]$_DFFE_PP_/CLK

The worst setup path at 80 MHz (ss_100C_1v60, func) starts at a capture register of the zone
table behind one of the gates that synthesis added, and ends in the translation unit's band
search::

    setup/func/ss_100C_1v60  0.30332 ns, u_zone_lo.captured[8]$_DFFE_PP_/Q to u_xlate.band_spt[10]$_DFFE_PP_/D
      2.8216 ^ clkbuf_leaf_272_core_clk/X (sky130_fd_sc_hd__clkbuf_16)
      3.2201 ^ u_zone_lo.clockgate$_1/GCLK (sky130_fd_sc_hd__sdlclkp_4)
      3.4918 ^ u_zone_lo.captured[8]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_1)
      4.3062 ^ u_zone_lo.captured[8]$_DFFE_PP_/Q (sky130_fd_sc_hd__sdfxtp_1)
     14.9451 ^ u_xlate.band_spt[10]$_DFFE_PP_/D (sky130_fd_sc_hd__sdfxtp_1)
     15.7694 ^ u_xlate.band_spt[10]$_DFFE_PP_/CLK, behind u_xlate.u_gate.u_gate

The worst hold path is at ff_n40C_1v95, between two memories' capture registers on the scan
data pin::

    hold/func/ff_n40C_1v95   0.086874 ns, u_slip_hi.captured[29]$_DFFE_PP_/Q to u_slip_lo.captured[31]$_DFFE_PP_/SCD
    hold/func/ss_100C_1v60   0.34695 ns, u_merge.u_slip_fetch.next_index[0]$_DFFE_PP_/Q to u_slip_lo.captured[30]$_DFFE_PP_/SCD

The release run of the speed grade on R11's build (``signoff run signoff/tsg-fast.toml -D
rev=fast --release -j 6``) is given in the README (Release 1.4).

Open
----

- Logic power 15.980 mW against 15.7 mW, and the drop 2.950% on VPWR against 2.85%, both in
  signoff/pending under logic-power.
- Not run: an extended size-down round and changes to placement density or the curve fence,
  which the breakdown gives tens of microwatts at most on the data side, and a placement that
  keeps logic out of the rows beside the memory row, where the lanes over the small memories
  fill the band.
- The 281 candidate bits that synthesis declines and the 703 that it does not offer stay on
  the running clock.
- The port registers' skew rose from 0.213 to 0.427 ns at ss (0.5 ns allowed).
