First full pass
===============

This pass took the frozen RTL through the whole flow and the whole sign-off with the
project's own checks. Two whole sign-off runs were made. The first (S1) ran on the layout of
the flow at commit 3fe94e6 with the scan chain order file added. The second (S2) is
``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit f9aac4f with an empty
build folder, from synthesis to GDS, and wrote ``runs/signoff.csv``. It took 26.4 minutes on
eight threads.

Sign-off
--------

S2 ended ``SIGNOFF OPEN``, with 27 checks passed and the mutant score open::

    OPEN  mutants      1 of 2 items passed, 752 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 1339 s
    SIGNOFF OPEN tsg (not signed off): 27 passed; open: mutants; not applicable: lock, frozen,
    rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - S2
   * - setup slack, worst mode and corner (func, ss, maximum RC)
     - +0.489 ns
   * - hold slack (func, ff, minimum RC)
     - +0.125 ns
   * - shift mode setup and hold
     - +10.105 ns, +0.125 ns
   * - port skew, core_clk at ss
     - 0.121 ns (at most 0.5)
   * - clock pin slew at tt
     - 113 ps (at most 150)
   * - power, workload run at tt
     - 73.1 mW (estimate, typical SRAM view)
   * - static IR drop
     - 2.71% VPWR, 2.52% VGND at u_slip_lo (estimate, 5 mW per SRAM)
   * - DRC (KLayout, 236 rules) and LVS
     - 0 markers, clean
   * - coverage
     - lines 926 of 926, branches 488 of 488
   * - bench
     - 9 runs in 49 s, track_segment_rate 1.0 over 2,827 segments, rerank_cycles 14
   * - mutants
     - 24 of 30 (bar 26), control 18 of 20

The lock check is N/A in S2 because the clone had no lock folder beside it. S1 compared the
lock and passed it, and CI compares it on every landing. The DRC deck did not check metal
density (its note says so). Every path that touches a memory is an estimate, since the
memories have a typical view only.

A third run (S3), ``make signoff`` on a fresh clone of commit 79ceeb5 beside the lock
folder, followed the sharper ranking cases. It rebuilt the same layout, compared the lock and
the recorded figures, and ended with 29 checks passed and only the mutant score open::

    OPEN  mutants      1 of 2 items passed, 913 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF OPEN tsg (not signed off): 29 passed; open: mutants; not applicable: frozen,
    rebuilt, levels, faults

Every figure of the table above was the same in S3, except the bench's time (60 s on a
loaded machine, against an aim of 40 s) and the mutant score.

Own checks
----------

All passed in S2, and each one's bad input failed as it must.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, routed netlist
     - 8 chains (975 or 976 core_clk flops, 95 reg_clk flops) shift a pattern from scan_in to
       scan_out, and every flop holds its bit; a swapped pair and a tied scan input in chain 1
       both fail
   * - four-state reset
     - no output unknown after both resets at 160 ns, on the RTL and the routed netlist; the
       run without reset fails on cmd_ready, seg_valid and reg_ack
   * - utilization
     - 44.00% for the synthesized netlist, 47.58% for the routed layout (48% at most); a core
       with its top rows taken away fails
   * - cells
     - 34,509 against about 36,000 (-4.1%), within one lane (2,918 cells)
   * - clocks, all sinks with the memories
     - core_clk 0.292 ns skew at ss (insertion 3.44 to 3.74 ns), reg_clk 0.007 ns; every
       memory clock pin within 0.1 ns of the registers' mean
   * - hand-off views
     - LEF, netlists, Liberty and SPEF for both corners agree with the layout; an abstract
       with one pin taken out fails

Unknown scan outputs
--------------------

The four-state reset check first failed on the routed netlist: scan_out[1] to scan_out[7]
stayed unknown after reset. Each chain ended on a flop without reset that is loaded only
through an enable or a gated clock (for example ``u_order.lane[5].u_lane.product_high4[21]``).
The RTL ties the scan outputs to 0 and the interface gives them as 0 in functional operation,
so the netlist was wrong. The stitching now ends each chain on an AND gate with scan_en.

That gate gave the layout stages, which leave scan_en free so that shift paths get their hold
repair, a path from the scan_en input to the scan_out[7] output against reg_clk's 16 ns output
budget. The repair stalled on it and the lanes closed short:

::

    setup_wns_ns -13.061
    setup_slow -13.061 ns at scan_out[7]
    HANDOFF slow setup -0.909 ns   (u_order.lane[3].u_lane.product_high4[22], maximum RC)

scan_en is constant in every mode, so the layout stages now disable the gate's arc from
scan_en. Sign-off's modes hold scan_en by case analysis and see no such path in any case.

.. list-table::
   :header-rows: 1

   * - Figure
     - S1 (buffered scan outputs)
     - gate, arc timed in the flow
     - S2 (gate, arc disabled)
   * - flow setup WNS after routing (nominal RC)
     - +1.124 ns
     - -13.061 ns
     - +0.561 ns
   * - sign-off setup slack
     - +1.039 ns
     - not run
     - +0.489 ns
   * - sign-off hold slack
     - +0.120 ns
     - not run
     - +0.125 ns
   * - routed utilization
     - 47.63%
     - 47.39%
     - 47.58%
   * - scan outputs unknown after reset
     - 7 of 8
     - 0
     - 0

S2's setup slack is 0.55 ns lower than S1's. The placement moved with the eight new gates and
the repair ended elsewhere. The worst path is now the merge engine's partial sum
(``u_merge.band[57]`` to ``u_merge.partial_mid[18]``).

Open
----

- Mutants: 25 of 30 against 26 (S3). New ranking cases caught survivor 18 (lane 2's borrow
  bit of the rotational wait), which needed a lane-2 command at 128 wedges with a seek
  shorter than its rotational offset. Survivor 27 (bit 0 of the second minimum's tag) is
  overwritten by each rank's first pass before any rank reads it, and takes at five offsets
  across a rank did not show it. 0, 1, 7 and 26 are not seen at any port within the
  specification either, but no proof sets any of the five aside. The control score passes
  (18 of 20, survivors 94 and 108).
- The reset check covers both resets together at one phase. Each reset alone is covered by
  the bench's reset runs on the RTL only.
- The scan shift check is logical: it has no delays, and a chain that passes from reg_clk to
  core_clk would shift correctly in it. The floorplan check holds each chain to one clock.
