Base closure
============

The base revision is signed off. Run S4 was ``make signoff-rev REV=base THREADS=8
SIGNOFF_FLAGS=--record`` on a fresh clone of commit 15ecfc8 with an empty build folder, beside
the locked limits. It built the base from synthesis to GDS, passed every project check and ended
``SIGNOFF PASS tsg-base`` after 28.5 minutes. ``signoff run signoff/tsg.toml --release`` on the
same build then passed with nothing open, the record check included::

    PASS  mutants      2 of 2 items passed, 658 s
    PASS  lvs          11 of 11 items passed, 756 s
    PASS  drc          3 of 3 items passed, 1306 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS tsg-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

S3, the last whole run before this one, had ended ``SIGNOFF OPEN`` on the mutant score alone
(25 of 30 against 26).

What changed
------------

- **Register port reset latency.** Mutant 1 forces ``test_mode`` to 0 where the register port
  chooses how it sees the core reset. The interface had left that latency open ("at most three
  reg_clk cycles"). It now gives the exact edges, with test_mode at 0 (third reg_clk edge through
  the synchronizer) and at 1 (first edge, in the scan capture setting), and the resets and
  corners runs check them exactly. The corners run catches mutant 1 (5 mismatches on a private
  copy of the RTL with the mutant; the repository's own mutant check then lists it caught by
  ``test=corners``).
- **Bench time.** Each call of the register access tasks waited on a counter of its own, which
  the simulator checked at every time step. Every access now waits on one event. With the
  workload's second table load writing only the words that change and a 5 ms watchdog, the nine
  runs took 9.1 s in the bench check against 60.0 s before, with the same cycle counts (S4's own
  figure: 9.99 s of RTL simulation). Every case, check and run was kept.
- **Flow area.** The breakdown of S3's growth (runs/area-growth.rst) showed two repairs that
  added area without need. Global route's setup repair now runs only when a path fails, and the
  hold margin over the SDC's 50 ps is 0.05 ns in place of 0.10. The routed layout reads 47.30% in
  place of 47.58%. Setup slack fell from +0.489 to +0.125 ns and hold from +0.125 to +0.079 ns,
  both at sign-off with its full margins.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - S3 (79ceeb5)
     - S4 (15ecfc8)
   * - verdict
     - SIGNOFF OPEN (mutants)
     - SIGNOFF PASS, release run PASS
   * - setup slack, all modes and corners
     - +0.489 ns
     - +0.125 ns (func, ss)
   * - hold slack
     - +0.125 ns
     - +0.079 ns (func, ff)
   * - shift mode setup at ss
     - +10.105 ns
     - +9.960 ns
   * - mutants, all and control
     - 25 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - coverage, lines and branches
     - 100%, 100%
     - 100% (926), 100% (488)
   * - bench, nine runs
     - 49 to 60 s
     - 9.99 s
   * - utilization, netlist and routed
     - 44.00%, 47.58%
     - 44.00%, 47.30%
   * - cell area at routing
     - 458,366 um2
     - 446,269 um2
   * - static IR drop, VPWR and VGND
     - 2.71%, 2.52%
     - 2.72%, 2.52% (estimate, typical memory view)
   * - power on the workload
     - 73.1 mW
     - 73.3 mW (estimate)
   * - core_clk skew at ss, all 6,843 sinks (clock report)
     - 0.292 ns
     - 0.229 ns
   * - port skew, core_clk at ss
     - 0.121 ns
     - 0.154 ns (at most 0.5)
   * - DRC, LVS
     - 0, clean
     - 0, clean (density not checked by the deck)

The own checks all passed in S4: scan shift through all eight chains of the routed netlist and
its two bad netlists, the four-state reset check on the RTL and the routed netlist and its run
without reset, utilization and cell count (34,509 against 36,000) and its bad floorplan, the
clock report, and the hand-off views with the abstract missing a pin.

Survivors
---------

Four mutants survive: 0, 7, 26 and 27 (control: 94 and 108). The bar of 26 is met, so none of
them stands in signoff/pending. Each one was taken on its own:

- **0** (``multiple[17].product[11]`` stuck at 1 in the revolution multiples). For every WEDGES
  from 128 to 512, 17 x WEDGES lies from 2,176 to 8,704: below 4,096 bit 11 is already 1, and
  from 4,096 the saturation gives 4,096 whatever bit 11 is.
- **7** (``slip_le_end`` stuck at 1 in the merge loop). It changes the loop only when the extent
  ends in the cut and the next slip lies past the extent's end. The slip pop that it adds is
  discarded when the next extent loads, since the slip stream restarts from the extent's own slip
  position. A directed run with partial last tracks, slips just past band and command ends and
  three split patterns reached the mutant's condition at 61 cuts and gave the same 932 segments
  at the same cycles on the RTL and on the mutant.
- **26** (``~divide_start`` stuck at 1 in the translator's target wedge). The target wedge
  written before the division ends is overwritten when it ends, before the ordering unit reads it.
- **27** (``best_other_tag[0]`` stuck at 1 where the running best is held). The second-best tag
  held between ranks is rewritten by each rank's first pass before it is read.

Each argument was then checked, survivor 0 by enumeration and the others by proofs on their
units (runs/survivors.rst, ``make survivors``): all four are unobservable at their units' outputs
within the legal range. The check showed that the argument for 27 was not exactly true (the held
tag is read, but only into choice_tag while choice_valid is low), and that 7 rests on an
unproved assumption of legal tables. These are findings about the design, and they stay in it.

Not checked
-----------

- The DRC deck does not check metal density.
- The four-state reset check covers both resets together at one phase only, and the scan shift
  check is logical (no delays).
- The routed picture (runs/routed.png) is S4's layout.
