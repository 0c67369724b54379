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

Not run or unchecked
--------------------

- F1 to F4 ran at 8 threads and F5, F6 and R7 at 6. R7 repeated F6's figures. Runs with the
  same settings at another thread count differ by a few hundredths of a point and of a
  nanosecond.
- The reg_clk spare flop came after F6. R7 carries it.
- No release run (--release) of tsg-fast was made: the release bars allow nothing open, and
  the speed grade has the four open rows of signoff/pending.
- The bench's reset sweep is open (signoff/pending), so neither coverage nor the sign-off's own
  mutant check has a figure for the speed grade. A diagnostic run without the two reset runs
  read 100% coverage and 26 of 30 and 20 of 20 mutants (runs, Survivors).
