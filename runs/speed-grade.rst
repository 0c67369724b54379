Speed grade at 80 MHz
=====================

The speed grade lays revision 2's RTL out again at 12.5 ns in the base's outline (REV=fast,
sign-off configuration tsg-fast). These runs decided its flow. Each used the whole flow at 12.5
ns, with scan, clock gates, OCV and uncertainty in, from synthesis on unless a row says it
started from another run's database. Setup and hold are at ss and ff; the flow's own figures
are marked, and the rest are sign-off's.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Global route overflow
     - Utilization
     - IR (VPWR)
   * - T1
     - c243335
     - placement, ideal clocks
     - +0.105 (flow)
     - 0
     - not run
     - not run
     - 46.85% placed
     - not run
   * - D1
     - c243335
     - the drop's finished layout of R6, timed at 12.5 ns
     - -0.437 (sign-off), -0.494 (flow, maximum rules)
     - -16.40, -45.54
     - +0.090
     - as routed
     - 47.90%
     - not run
   * - F1
     - c243335
     - finished layout, released flow, 8 threads
     - +0.136
     - 0
     - +0.059
     - 9,505 edges over adjusted capacity, none full
     - 48.08%
     - not run
   * - F3
     - edbdcb5 and the size-down step
     - ECO stage on F1's routed database
     - +0.043 (flow, working parasitics)
     - 0
     - +0.091 (flow)
     - as F1
     - 47.95% at the ECO stage
     - not run
   * - F4
     - edbdcb5 and the setup round after the detours
     - finished layout from F1's routed database
     - +0.122
     - 0
     - +0.054
     - as F1
     - 47.97%
     - not run
   * - F5
     - F4's flow with spending slack for area, 6 threads
     - global route, stopped
     - -0.168 (flow)
     - -0.99 (flow)
     - +0.103 (flow)
     - 9,276 edges
     - 48.05% at global route
     - not run
   * - F6
     - ec7f0f8 (curve fence), 6 threads
     - finished layout, whole sign-off
     - +0.228
     - 0
     - +0.098
     - 806 edges over adjusted capacity, none full
     - 47.80%
     - 2.94%

T1 and D1
---------

Revision 2's RTL synthesizes at 12.5 ns to 36,418 cells and 359,616 um2, 398 cells more than at
13.333 ns, and its placement meets setup at ideal clocks by 0.105 ns. The drop's routed layout,
timed at 12.5 ns, misses by the families that the specification lists (Speed grade, Timing at
12.5 ns), counted by flow/path_families.py from sign-off's timing table (sta.tsv) and from the
flow's slack of every pin under the maximum rules::

    family                  count  worst_ns    tns_ns  worst endpoint
    port inputs                 9    -0.364     -3.13  u_segout.port_word[58]$_DFFE_PP_/D
    lanes                      75    -0.437    -10.08  u_order.lane[2].u_lane.excess3[19]$_DFF_P_/D
    minimum tree                3    -0.189     -0.30  u_order.minimum_other_key[0]$_DFF_P_/D
    register file read         10    -0.420     -1.99  u_regs.rdata[14]$_DFFE_PP_/D
    merge loop                  7    -0.191     -0.63  u_merge.partial_mid[18]$_DFFE_PP_/D
    translator                  6    -0.139     -0.27  u_xlate.slipped[20]$_DFFE_PP_/D
    all                       110              -16.40

F1: the released flow at 12.5 ns
--------------------------------

The first whole layout met timing in sign-off (+0.136 ns setup, +0.059 ns hold) and failed on
area and one slew::

    fail slew/func/ss_100C_1v60: 1 pins over; worst detour_buffer14006/A 1.537 ns (at most 1.5)
    utilisation_pct 48.08

At global route setup read -0.989 ns at u_merge.next_base[30] and 9,505 gcell edges were over
the adjusted capacity. The area query (make area-breakdown) put the growth over the netlist at
121,279 um2, 6,530 um2 more than the drop's at 75 MHz, mostly in setup sizing (10,277 um2 of
cells sized up) and buffers. 3,706 um2 of the upsizing sat on cells with 1 ns or more of setup
slack in the finished layout. The placed lanes each spread over about 1,800 um, and the seek-curve
registers lay east of four of them.

F3 and F4: size-down on routed wires
------------------------------------

A step at the start of the ECO stage steps every cell down its drive family where all its pins
keep 0.40 ns on the maximum rules' wires, its hold stays at the margin and its driven nets keep
their slew. On F1's routed database it took back 4,091 um2 from 1,632 of 36,586 candidates. Most
cells with slack are already at the smallest size. F3 read 47.95% at the ECO stage, but the extra
detour repeaters that the smaller drivers needed left the flow's working parasitics at +0.043
ns. F4 added a setup round after the detours and read +0.250 ns on the maximum rules' wires and
47.97% finished. Sign-off then failed F4's placement::

    fail taps: 14869 cells lie on a well with no tap cell (LEF class CORE WELLTAP)

The new setup round legalizes with every cell free, and it moved taps that the first ECO round
had left unfixed (TAP_TAPCELL_ROW_205_2_36416 from (2,729.64, 560.32) to (2,732.40, 731.68) um).
The taps are now held FIRM before that round.

F5: slack for area
------------------

The placer and setup repair can be told to give slack beyond their target back as area. At the
clock-tree stage the layout read 47.80%, 0.05 points under F1, but global routing then made
paths fail (-0.168 ns) and its repair took the area back: 48.05% against F1's 47.96% at the same
stage. We stopped the run there and dropped the setting.

F6: the curve fence
-------------------

The seek-curve registers are held in a 300 x 220 um fence among the lanes (x 1,700 to 2,000 um,
y 820 to 1,040 um). The lanes gathered round it, each over about 1,100 um, and the worst
broadcast cut took 25% of the tracks. Global routing had 806 gcell edges over the adjusted
capacity, against 9,505 in F1, and read +0.507 ns at 47.89%. The size-down step took back
6,185 um2 from 2,220 cells. The whole sign-off passed every layout, timing and deck check::

    PASS  slack        45 of 45 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    figures: setup_slack_ns=0.22755 hold_slack_ns=0.098242 power_mw=80.838
    utilisation_pct 47.795, ir_drop_pct 2.938

It failed the bench's reset sweep at 12.5 ns, and the coverage, mutant and gate-level checks
that stop on it (specification, Speed grade, Function at 12.5 ns)::

    fail run/test=resets: BENCH FAIL: 2 mismatches, after: MISMATCH at 443566300 ns,
    cycle 35484: core reset 3 cycles into a  read: ABORT 1, performed 0, expected a normal access

.. list-table:: F1 against F6 (sign-off)
   :header-rows: 1

   * - Figure
     - F1
     - F6
   * - Setup, ss
     - +0.136 ns
     - +0.228 ns
   * - Hold, ff
     - +0.059 ns
     - +0.098 ns
   * - Utilization
     - 48.08%
     - 47.80%
   * - Global route edges over capacity
     - 9,505
     - 806
   * - Slew over the limit
     - 1 pin
     - none

R7: release 1.3
---------------

make signoff THREADS=6 PIN_CPUS=0-11 SIGNOFF_FLAGS=--record on a clean clone of 6d1501a beside
the lock folder, with an empty build folder, built the four revisions. The speed grade's
finished DEF has the same SHA-256 as the run with the reg_clk spare flop in the working build,
and its figures equal F6's to the digits kept::

    SIGNOFF OPEN tsg-fast (not signed off): 26 passed; open: bench, coverage, mutants, gatesim
    drop/VPWR 2.9384 % (at most 3), 52.9 mV at u_slip_lo.u_sram (2488.49, 384.27)
    setup/func/ss_100C_1v60 0.22755 ns (at least 0), u_regs.address[0]$_DFFE_PP_/Q to u_regs.rdata[8]$_DFFE_PP_/D
    recovery/func/ss_100C_1v60 0.63209 ns (at least 0), u_core_reset.stage2$_DFF_PN0_/Q to spare_24_flop/RESET_B

The worst setup path at 80 MHz is the register file's read multiplexer, as in the drop at 75
MHz (sign-off's setup.rpt at ss, shortened)::

    Startpoint: u_regs.address[0]$_DFFE_PP_ (clocked by core_clk)
    Endpoint: u_regs.rdata[8]$_DFFE_PP_ (clocked by core_clk)
       3.9370 ^ u_regs.address[0]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_2)
       5.4479 ^ u_regs.address[0]$_DFFE_PP_/Q, 145 fF, slew 1.129 ns
       6.9069 ^ _2038_/Y (sky130_fd_sc_hd__inv_4), fanout 14, 185 fF
      10.2112 ^ u_regs._0685_/X (sky130_fd_sc_hd__and2_4), fanout 10
      15.4049 ^ u_regs.rdata[8]$_DFFE_PP_/D
      16.0535 ^ u_regs.rdata[8]$_DFFE_PP_/CLK
      -0.4000 clock uncertainty, +0.2181 reconvergence pessimism, -0.2391 setup
       0.2275 slack (MET)

The worst hold path at ff is a scan shift step in the output FIFO, between two flops on
branches of the FIFO's clock gates (hold.rpt at ff, shortened)::

    Startpoint: u_segout.gen_slot[0].value[38]$_DFF_P_ (clocked by core_clk)
    Endpoint: u_segout.gen_slot[1].value[38]$_DFF_P_ SCD
       1.3738 ^ u_segout.gen_slot[0].value[38]$_DFF_P_/CLK
       1.5667 ^ u_segout.gen_slot[1].value[38]$_DFF_P_/SCD
       1.5615 ^ u_segout.gen_slot[1].value[38]$_DFF_P_/CLK
       +0.0500 uncertainty, -0.0809 reconvergence pessimism, -0.0622 hold
       0.0982 slack (MET)

The project's own checks of the speed grade all passed in R7, and each bad input failed on
its expected line: the scan shift through all eight chains (chain 7 with the reg_clk spare
flop), the four-state reset check on the RTL and the routed netlist, utilization 47.80% with
the bad floorplan failing, the spare check with the port flop and its removed copy failing,
the clock report, the hand-off views with the bad abstract and the other clock's SDC
failing, and the frozen layout check against the base's pins, memories and grid.

R8: the reset sweep taken to the interface notes
------------------------------------------------

The bench's reset sweep now accepts ABORT for a request raised in the three reg_clk cycles
after core_rst_n falls, as the interface notes (Resets) allow, and sixteen wait steps hold
the strict half of the rule (plan review, R58). make signoff THREADS=6 PIN_CPUS=0-11
SIGNOFF_FLAGS=--record on a clean clone of 904747f (95 min) gave ``SIGNOFF PASS`` for the
base, the drop and revision 2, and failed the speed grade on one check::

    SIGNOFF FAIL tsg-fast (not signed off): 29 passed; failed: coverage
    error run: run test=resets of tsg_tb does not pass: BENCH FAIL: 2 mismatches, after:
    MISMATCH at 511206300 ns, cycle 40896: reg_ack high 3 reg_clk edges after core_rst_n fell

The bench, the gate-level runs and the mutant check (26 of 30, 20 of 20) passed at 12.5 ns. The
coverage build runs the same bench with another order of events. Step 19 of the sweep lowers
core_rst_n 240.0 ns after an edge of reg_clk, exactly on the sixth edge after it, so the fall and
that edge happen in one time step. The bench's monitor counted that edge as the first after the
fall, and the port's synchronizer sampled core_rst_n before the fall, so reg_ack fell one edge
later than the monitor allows. The plain build ordered both the same way. The project's own
simulator showed the same two mismatches, and so did the unchanged bench of release 1.3 on the
RTL, behind its two failures at step 3. At 12.5 ns steps 3, 19 and 35 fall on an edge, and at
13.333 ns none does.

The fix moves a fall that lands exactly on an edge of reg_clk 1 ps after it, which is the order
that the plain build already took (36f5389). Step 3 still ends with ABORT, and the window check
accepts it. The coverage check then passed on the working build (lines 963 of 963, branches
514 of 514).

R9: release 1.3.1
-----------------

make signoff THREADS=6 PIN_CPUS=0-11 SIGNOFF_FLAGS=--record on a clean clone of 8ac0d30 beside
the lock folder, with an empty build folder, built the four revisions again. Every finished DEF
has the same SHA-256 as in R7 and R8, and the record left runs/signoff.csv unchanged::

    SIGNOFF PASS tsg-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tsg-drop: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tsg-metal: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tsg-fast: 30 passed; not applicable: rebuilt, levels, faults, record

The speed grade's bench, coverage, mutant and gate-level checks now have figures:

.. list-table:: The speed grade's function checks, R7 against R9 (sign-off)
   :header-rows: 1

   * - Check
     - R7 (6d1501a)
     - R9 (8ac0d30)
   * - Bench, 12 runs at 12.5 ns
     - 10 passed, both reset runs failed
     - 12 passed, 19.7 s of simulation
   * - Coverage
     - not measured
     - 100%, 963 of 963 lines and 514 of 514 branches
   * - Mutants
     - not measured
     - 26 of 30 (survivors 0, 7, 26 and 27), 20 of 20 in control
   * - Gate-level runs, synthesized and final netlists
     - reset runs failed
     - 24 of 24 passed

The survivors are those that checks/survivors decides (runs, Survivors). Control mutants 94 and
108 are caught by the directed bench, which the speed grade's configuration runs as an extra
bench.

For the three released revisions the coverage and mutant figures are those of R7: 100% of 926
lines and 488 branches, 953 and 510, and 963 and 514; 26 of 30 mutants in each, and 18, 19 and
19 of 20 in control. No figure moved. One mutant changed how it was caught: the drop's control
mutant 99 (u_regport.u_port_alive_sync.stage2 stuck at 0) ran out of time in test=corners
(``hung``) where R7 saw a mismatch, and in R8 the drop's mutant 14 did the same. Both count as
caught. A mutant that stops the register port's handshake makes every access wait for the
bench's time-out, so whether it ends by mismatch or by time depends on the load of the machine.

The wait steps gave the same outcome at both clocks. Each request waited through the reset, was
started at the edge where the port sees the core leave reset, and was acknowledged with no
ABORT as many reg_clk edges after that edge as a reference access started at the same phase of
core_clk (bench log of test=resets, R9)::

    13.333 ns, base: raised 124.1 to 217.8 ns after the fall and 9.0 to 89.5 ns before the rise,
                     reads 4 edges (reference 4), writes 5 (reference 5)
    12.5 ns, speed grade: raised 128.3 to 223.3 ns after the fall and 4.2 to 94.2 ns before the rise,
                     reads 4 edges (reference 4), writes 5 (reference 5), step 4's write 4 (reference 4)

At 12.5 ns step 3 of the sweep still lowers core_rst_n 1 ps after a reg_clk edge and 1 ns before
the request, and the access ends with ABORT, which the window check accepts. At 13.333 ns no step
of the sweep raised a request inside the window.

The changed check fails on bad inputs (``make reset-sweep-bad``, an own check of each revision
in R9, and a CI step). The target copies the RTL twice with checks/survivors/mutant_copy.py and
runs the bench's reset test under the project's simulator at 13.333 and 12.5 ns:

.. list-table:: Broken copies of the register port (R9, speed grade)
   :header-rows: 1

   * - Copy
     - Clock
     - Line it failed on
   * - wait-abort: a request is started while the port sees the core in reset
       (``core_ready`` or'ed with ``~core_rst_n`` in ``begin_request``), so it ends with ABORT
     - 13.333 and 12.5 ns
     - ``read raised 183.3 ns after core_rst_n fell: acknowledged 0 reg_clk edges after the
       release edge with 00000000, expected 4 edges and 00020606`` at 12.5 ns (190.1 ns at
       13.333 ns), and the same for a write
   * - abort-data: ABORT returns ``ffffffff``
     - 12.5 ns
     - ``core reset 3 cycles into a read, 1.0 ns before the request: ABORT 1, data ffffffff,
       performed 0``, and the same for a write
   * - abort-data
     - 13.333 ns
     - ``core reset 3 cycles into a read: ABORT 1, data ffffffff``, the aborted-access check

The unchanged RTL passes the same test at both clocks and prints none of these lines.

The speed grade's release run on R9's build, ``signoff run signoff/tsg-fast.toml -D rev=fast
--release -j 6``, is given in the README.

Not run or unchecked
--------------------

- F1 to F4 ran at 8 threads and F5, F6 and R7 at 6. R7 repeated F6's figures. Runs with the
  same settings at another thread count differ by a few hundredths of a point and of a
  nanosecond.
- The reg_clk spare flop came after F6. R7 carries it.
- Release 1.3 made no release run of tsg-fast, since the four rows of signoff/pending were open.
  Release 1.3.1 removed them.
- A copy of the port that sends the held write to the core after it answers ABORT passed the
  reset test at both clocks. The write lands before the bench reads the word back, and the window
  check accepts the new word, so that an aborted access is not performed again rests on the
  bench's monitor of one acknowledge per request.
- The wait steps hold the core in reset for at most about 310 ns, and the reference access is matched
  to the wake edge's phase only at the two stated clocks.
