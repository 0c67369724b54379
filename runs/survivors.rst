Mutant survivors 0, 7, 26 and 27
================================

The sign-off mutant check of S4 left survivors 0, 7, 26 and 27 (26 of 30 caught, the bar). We
decided each one on its own unit with checks/survivors/survivors.py (``make survivors``):
survivor 0 by enumerating every WEDGES code, the others by proofs on the unit and a copy with
the mutant applied at its source line. Both copies start from reset with scan_en at 0. Outputs
are compared every cycle, except fields that the reading unit takes only with their valid or
enable (insert_wedge with insert_valid, choice_tag with choice_valid, push_word with push_valid,
and the memory read addresses with their enables).

.. list-table::
   :header-rows: 1

   * - Survivor
     - Before
     - After
     - Time
   * - 0, tsg_order.v:185
     - survived
     - equal for every WEDGES from 128 to 512 (enumeration)
     - 1.5 s
   * - 26, tsg_xlate.v:403
     - survived
     - proved equivalent, no assumption beyond reset
     - 85 s
   * - 27, tsg_order.v:489
     - survived
     - proved equivalent with the lanes cut to free inputs (8-induction with lemmas), a take
       only with choice_valid and WEDGES from 128 to 512
     - 265 s
   * - 7, tsg_merge.v:392
     - survived
     - proved equivalent with legal tables (2-induction with lemmas)
     - 73 s

Lines from the run (7 min 04 s)::

  wedge-multiple: WEDGES 128 to 512: multiples differ at none
  target-wedge: outputs, abstraction and reachability: PASS in 68.3 s
  second-best: lemmas, 8-induction: PASS in 65.7 s
  slip-end: lemmas, 2-induction: PASS in 16.5 s
  4 passed, 0 failed

Each proof also reaches a divergence inside the pair, so it is not vacuous (steps 71, 27 and 25).
On mutants that the bench catches (29, 21, 16 and 93) every check fails (``make survivors-bad``,
"0 passed, 4 failed"), with output counterexamples at steps 90, 14 and 25.

These are findings about the design: logic whose fault no legal input shows at the unit's
outputs. They stay in the design.

- Survivor 0: 17 x WEDGES has bit 11 set from 128 to 240 and saturates at 4,096 from 241 to
  512. Outside the legal range it differs (0 to 120, and 964 to 1,023 where the product wraps),
  and the WEDGES register takes any 10-bit write, so the claim holds only while firmware keeps
  WEDGES legal.
- Survivor 26: the target wedge written before the division ends is overwritten when it ends,
  before the insert, also after a core reset in the middle of a division.
- Survivor 27: the earlier argument was not exactly true. The held second-best tag is read when
  a rank's first pass finds no candidate other than the offered tag (a servo word restarts the
  ranks and the offered tag is taken at the best stage of the first pass). It then reaches
  choice_tag while choice_valid is low, which the merge engine never reads.
- Survivor 7: the mutant's extra slip pop happens only on a cut that ends the extent, and the
  next extent's load restarts the slip stream. A directed bench run with partial last tracks,
  slips just past band and command ends and three split patterns met the mutant's condition at
  61 cuts with the same 932 segments at the same cycles.

What stays unchecked:

- Survivor 7 assumes that a queued slip run starts inside the current track whenever a cut can
  happen. Legal tables give this, but no run proves it, and with illegal tables (a bounded check
  without the assumption) the mutant changes a pushed segment.
- Survivor 27 assumes that a take comes only with choice_valid and that WEDGES stays legal; its
  witness was found with free lane outputs, and the pattern with real lanes was argued, not run.
- The results are on single units, not at the ports of the block. The sign-off check still
  counts these mutants as survivors.

Revision 2 and the drop
-----------------------

Revision 2's mutant check drew the same places as the base's. We ran it alone, for its mutant
list (``signoff run signoff/tsg.toml -D rev=metal --only lock,design,bench,coverage,mutants -j 3``,
10 min 08 s, ``SIGNOFF PARTIAL``, mutants 2 of 2 items passed). Its notes, shortened::

  survivor 0 (all): rtl/tsg_order.v:195: u_order.multiple[17].product[11] stuck at 1 ...
  survivor 7 (all): rtl/tsg_merge.v:392: 'slip_at <= end_position[11:0]' stuck at 1 ...
  survivor 26 (all): rtl/tsg_xlate.v:404: '~divide_start' stuck at 1 ...
  survivor 27 (all): rtl/tsg_order.v:570: u_order.best_other_tag[0] stuck at 1 in 'if (best_live) begin' ...
  survivor 94 (control): rtl/tsg_regport.v:80: u_regport.request_pin is never reset

The same command with ``-D rev=drop`` (``-j 2``, 14 min 29 s) gave the drop's list, with the same
places. Its tsg_order lines are one lower (194 and 569), since revision 2 adds the aged_take port.

survivors.py now takes ``--rev base``, ``drop`` or ``metal`` and reads the revision's RTL from
rtl/ or the patched copy under build/REV/rtl. Each revision has its own mutations and bad
mutants in the table, taken from its own mutants.csv and found at their lines exactly.
``make survivors REV=metal`` and ``REV=drop`` run it. The checks keep the base's method, and the
base's results are unchanged.

The drop's tsg_order needed three changes to the second-best check:

- The bests hold a 16-bit key with the aged bit above the cost. second_best_key.svh states the
  base's lemmas on the key, and one more on the taken tag, which moves the pass-over counts only
  after a take. Revision 2 adds aged_take.svh, because the aged bit of an offer is read from the
  best that the publishing edge loaded.
- The pass pipeline is one stage longer, so the induction depth is 9. At 8 the pass-minimum lemma
  failed from a start with the last pass three times in a row at the minimum, which no rank issues.
- The witness lies at step 29 (27 in the base). Bounded model checking reached it in 421 s alone
  on one core, so this check allows 900 s for it.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Revision 2
     - Result, revision 2
     - Time, revision 2
     - Time, drop
   * - 0
     - tsg_order.v:195
     - equal for every WEDGES from 128 to 512 (enumeration)
     - 1.8 s
     - 2.0 s
   * - 26
     - tsg_xlate.v:404
     - proved equivalent, witness at step 71
     - 160 s
     - 164 s
   * - 27
     - tsg_order.v:570
     - proved equivalent (9-induction with lemmas), witness at step 29
     - 760 s
     - 778 s
   * - 7
     - tsg_merge.v:392
     - proved equivalent (2-induction with lemmas), witness at step 25
     - 161 s
     - 169 s
   * - 94 (control)
     - tsg_regport.v:80
     - proved equivalent with test_mode at 0, witness at step 1
     - 0.6 s
     - 0.8 s

``make survivors REV=metal`` ran for 18 min 04 s and ``REV=drop`` for 18 min 34 s, both beside the
base's run on three cores. Each ended ``5 passed, 0 failed``. The base printed ``4 passed, 0
failed`` in 11 min 35 s, with the same witness steps as before.

Control mutant 94
~~~~~~~~~~~~~~~~~

request_pin samples reg_req at every edge of reg_clk. Without its reset it keeps sampling during
a port reset and leaves the reset with that sample instead of 0. The port reads request_pin only
in begin_request and in answered_next, behind answered. begin_request needs core_ready, which in
functional mode is the output of the core-alive synchronizer, and reg_rst_n clears that
synchronizer too. core_ready is therefore low at the first two edges after the port leaves reset,
answered is 0, and by the second edge request_pin has loaded reg_req in both copies.

The check port-request proves this on tsg_regport with its tsg_sync instances:

- Both clocks are free ticks of one step clock, so any order of their edges is a run, and two
  edges in one step are allowed.
- Both resets are asserted at the first step, and test_mode is 0.
- Every output is compared in every step.
- The flops without reset start equal in both copies. The mutant's request_pin starts from a free
  value of its own, as a flop without reset powers up unknown.

A start of zeros gives the mutant's request_pin its reset value, so the case that matters (a
stale sample carried out of reset) is reached only through a reset with reg_clk running. The
witness is exactly that difference after the port has left reset, reached at step 1.

The sign-off did not run out of time on this mutant. Its proof log ends ``Output 0 of miter
"proof_proof_miter" was asserted in frame 4. Networks are not equivalent.``, so its model shows a
difference, and we did not find out which inputs that difference uses. Ours shows one as soon as
test_mode is free::

  survivors.py --rev metal --free test_mode --trace port-request
  outputs, abstraction and reachability: FAIL at step 2 in 0.2 s
    step 0: ... reg_clk=1 reg_req=1 reg_rst_n=0 ... test_mode=0
    step 1: core_rst_n=1 ... reg_req=0 reg_wdata=0x80000000 test_mode=1

With test_mode at 1 core_ready follows the core reset pin, so the stale sample starts a request
at the next edge of reg_clk and the held access words load. A bounded run with a scratch copy of
the table (test_mode held at 1, core reset released, held words compared only with access_valid
and reg_rdata with reg_ack) also found an output difference, at step 5, after the port had left
reset with reg_req low. Only a test can show this case. We expect a bench run in scan capture
(test_mode 1, scan_en 0) to catch it: raise reg_req with reg_clk running while reg_rst_n is low,
lower it before reg_rst_n rises, and check that no access is performed and reg_ack stays low, as
the specification allows no access that firmware did not request. The bench has no such run.

Bad mutants
~~~~~~~~~~~

Every check must fail on a mutant that the revision's bench catches:

.. list-table::
   :header-rows: 1

   * - Check
     - Revision 2
     - Drop
     - Result
   * - wedge-multiple
     - 29, tsg_order.v:126
     - 29, tsg_order.v:125
     - fails, because the mutant lies outside the multiples
   * - target-wedge
     - 23, tsg_xlate.v:405
     - 23, tsg_xlate.v:405
     - output counterexample at step 90
   * - second-best
     - 16, tsg_order.v:478
     - 16, tsg_order.v:477
     - lemmas undecided, output counterexample at step 15
   * - slip-end
     - 93, tsg_merge.v:397
     - 93, tsg_merge.v:397
     - lemmas undecided, output counterexample at step 25
   * - port-request
     - 91, tsg_regport.v:157
     - 91, tsg_regport.v:157
     - output counterexample at step 8

``make survivors-bad REV=metal`` ended ``0 passed, 5 failed`` in 2 min 01 s, and ``REV=drop`` the
same in 2 min 34 s, with the same steps in both. Neither later draw has a caught mutant among the
multiples. The enumeration compares only the
registers of that block, so it now fails any mutant with an edit outside it, and on these two
lists it fails by that rule alone. The base's bad run is unchanged: ``0 passed, 4 failed`` in 2
min 21 s, with counterexamples at steps 90, 14 and 25.

What stays unchecked in the later revisions:

- Mutant 94 with test_mode at 1. The proof holds in functional mode only.
- The synchronizers are ideal two-flop stages, and a reset changes only between steps.
- The enumeration's failure on the later revisions' bad mutants does not exercise its tables.
- The base has the same tsg_regport, but its table keeps its four checks and its mutant 94 was
  not checked here.
- The sign-off check still counts all five as survivors.

Directed tests for control mutants 94 and 108
---------------------------------------------

The base's latest sign-off run left two control survivors beside 0, 7, 26 and 27. Its notes,
shortened::

  survivor 94 (control): rtl/tsg_regport.v:80: u_regport.request_pin is never reset
  survivor 108 (control): rtl/tsg_xlate.v:363: the case match for 'S_DATA: begin' inverted, in the logic of u_xlate.band_cylinder

Its proof of 108 ended ``No output failed in 7 frames`` and ``Reached limit on the number of
timeframes (8)``, so it was undecided. We decided both by a bench at the ports of tsg_top,
checks/directed_tb.sv, written from the interface note (Resets, Test mode, Registers, Access
time and ranking). ``make survivor-tests`` runs it on the revision's RTL and must pass, and
``make survivor-tests-bad`` runs it on a copy of that RTL with each mutant applied at its source
line and must fail on the expected line. checks/survivors/mutant_copy.py writes the copies, with
the Mutation class of survivors.py, so a moved line stops the target. ``make survivors`` and
``survivors-bad`` now run these targets first. The counts of the unit checks are unchanged.

Port test
~~~~~~~~~

The port test runs in scan capture (test_mode 1, scan_en 0) with the core out of reset and both
clocks running. In each case reg_rst_n is held low for at least 200 ns, and reg_req rises with a
CAPACITY write on the bus. Every reset pin changes at least 2 ns away from a rising edge of either
clock, as Test mode asks. After each case the bench watches reg_ack for 64 reg_clk cycles and reads
CAPACITY and STATUS. The Resets section allows no access that firmware did not request, and serves
a request that is high when the reset ends.

.. list-table::
   :header-rows: 1

   * - Case
     - Expected
     - Mutant 94
   * - reg_req falls in the last reset cycle, bus held
     - no reg_ack, CAPACITY 0, STATUS 0x3
     - reg_ack rises, CAPACITY written
   * - reg_req falls two cycles before the reset ends, bus held
     - the same
     - passes
   * - reg_req falls in the last reset cycle, bus idle
     - the same
     - reg_ack rises
   * - reg_req held high through the reset end
     - one access, CAPACITY written
     - passes

The same run with test_mode at 0 (``+functional``) is part of the target. It passes on mutant 94
as well, which agrees with the proof in functional mode.

Band test
~~~~~~~~~

The mutant loads band_cylinder in every state of the band search but S_DATA. Within the search it
then loads, one cycle late, the same zone entry that S_DATA would load, unless another read of the
zone table has landed in between. While the translator runs only the merge engine reads that
table (read-back needs WRITABLE), once at every extent start. A read that lands after the search's
last fitting probe, of a band that starts at or below the sector, gives the command that band's
cylinder as its target cylinder. The target cylinder feeds only the ranking, so the fault shows as
a wrong order of takes, and the segments themselves stay correct.

The band test loads these tables:

- Bands 0 to 7 (zone 0, heads 0 to 7) hold one track of 400 sectors each at cylinder 0.
- Band 8 (zone 1, head 0) holds four tracks from cylinder 1000. Every other band is unused.
- A seek of 100 cylinders or more costs 1000 wedges, a shorter one none. WEDGES is 400.

Command 1 covers bands 0 to 7 in eight one-segment extents. seg_ready is held low, so the merge
engine stops inside command 1. Command 2 (band 0, sector 200) is queued, then command 3 (band 8,
sector 10). One cycle of seg_ready lets the merge engine start its next extent, which reads the
zone table. This pulse is swept from 0 to 120 cycles after command 3's transfer, one trial for each
cycle. After command 1, the ranking must take command 2 (access time 200 wedges) before command 3
(1000 + ((10 - 1000) mod 400) = 1210). This holds also if command 3 has not yet joined, since the
translator takes the commands in order. Every segment word is compared with the one that the
tables give.

Runs
~~~~

Each target took 2 to 4 s on one core.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``survivor-tests``
     - ``survivor-tests-bad``, mutant 94
     - ``survivor-tests-bad``, mutant 108
   * - base
     - 3 runs pass, 121 pulses, 0 failed
     - 3 failures, tsg_regport.v:80
     - 13 of 121 pulses fail (32 to 44), tsg_xlate.v:363
   * - drop
     - the same
     - the same, tsg_regport.v:80
     - the same, tsg_xlate.v:364
   * - revision 2
     - the same
     - the same, tsg_regport.v:80
     - the same, tsg_xlate.v:364
   * - fast
     - the same, core_clk at 12.5 ns
     - the same, tsg_regport.v:80
     - the same, tsg_xlate.v:364

Lines from the base's runs::

  PORT-REQUEST test_mode 1, scan_en 0, core_clk 13.333 ns
  PORT-REQUEST PASS
  BAND-CYLINDER 121 pulses from 0 to 120 cycles, 0 failed
  BAND-CYLINDER PASS

  FAIL 2427.300 ns: reg_ack is 1 with no request (request withdrawn in the last reset cycle, bus held)
  FAIL 5267.300 ns: CAPACITY read 00012345, expected 00000000 (request withdrawn in the last reset cycle, bus held)
  FAIL 10987.300 ns: reg_ack is 1 with no request (request withdrawn in the last reset cycle, bus idle)
  FAIL 996783.170 ns: segment 8 is tag 3 cylinder 1000 head 0 sector 10 length 1 first 1 last 1 stamp 0,
    expected tag 2 cylinder 0 head 0 sector 200 length 1 first 1 last 1 stamp 0 (pulse 32 cycles after command 3)
  BAND-CYLINDER 121 pulses from 0 to 120 cycles, 13 failed

We also ran the bench by hand on the sign-off's own mutated netlist of the base
(mutants/mutated.v of the sign-off run). With ``+signoff_mutant=94`` the port test failed with the
same three lines, and with ``+signoff_mutant=108`` the band test failed at the same 13 pulses.
Without a mutant, and with the other one, both tests passed. Our source edits therefore act as the
sign-off's mutants do.

Outcome
~~~~~~~

- Mutant 94 with test_mode at 1 is now covered by the port test in every revision. With test_mode
  at 0 the proof still covers it.
- The base's mutant 108 is covered by the band test. It is a real fault at the ports (a wrong take
  order), not redundant logic, so a proof could not have set it aside. The later revisions' draws
  gave the number 108 to other mutants, which their benches catch. The same fault at their line
  364 is caught in the same way.

What stays unchecked:

- The port test catches the mutant only if reg_req falls in the last reg_clk cycle of the reset.
  With a rising edge of reg_clk in between, the flop samples 0 again and the mutant passes.
- The band test's window is 13 cycles wide and rests on the translator's cycle count. The sweep
  covers 121 cycles. A scratch copy of the bench that printed the translator's state put the end
  of command 3's band search 54 or 55 cycles after its transfer and its insert at 93 or 94, so the
  sweep covers the whole translation as long as it stays under 120 cycles.
- The bench runs in the simulator on RTL only, not in Verilator and not on the netlists.
- The sign-off mutant check runs only the design's bench, so it still counts 94 and 108 as
  survivors.

Speed grade
-----------

The speed grade (REV=fast) has revision 2's RTL in build/fast/rtl. Its mutant check drew the
same mutated netlist as revision 2's release run, byte for byte, so every mutant stands at
revision 2's line. signoff/tsg-fast.toml now runs checks/directed_tb.sv as an extra bench, with
its three runs at 12.5 ns (``+core_ns=12.5``). The bench prints ``BENCH PASS`` after a passing
test, because the sign-off reads that line. The released revisions' configuration is unchanged.

Sign-off runs
~~~~~~~~~~~~~

We ran ``signoff run signoff/tsg-fast.toml -D rev=fast --only lock,design,bench,coverage,mutants
-j 3`` without the extra bench (``--out build/fast/signoff/bench``, 4 min 51 s) and with it
(``bench_directed``, 5 min 38 s). Both ended ``SIGNOFF FAIL`` on the same lines::

  FAIL  bench        14 of 16 items passed, 283 s
          fail run/test=resets: BENCH FAIL: 2 mismatches, after: MISMATCH at 443566300 ns,
          cycle 35484: core reset 3 cycles into a  read: ABORT 1, performed 0, expected a normal access
  ERROR mutants      0 of 1 items passed, 290 s
          error run: with no mutant on, run test=resets of tsg_tb does not pass on the RTL as Yosys reads it

The run from the seed-3 start failed in the same way. Coverage stopped on the same run, and the
mutant check stopped before it ran a mutant, so neither gave a figure. The directed runs
compiled under the sign-off's simulator and passed there, in the coverage build on the RTL and
twice on the unmutated netlist of the mutant check.

The bench's reset sweep asserts core_rst_n a whole number of core cycles plus 2.5 ns after a
rising edge of reg_clk, and raises reg_req 41 ns after that edge. At 12.5 ns the third offset
asserts the reset at 40.0 ns, 1 ns before the request, and the block ends the access with
ABORT. The interface note (Resets) allows this, since a request raised in the three reg_clk
cycles after core_rst_n falls may end with ABORT. The bench expects a normal access for every
request raised after the reset. At 13.333 ns the offsets fall at 29.2 and 42.5 ns, so no
earlier revision reached this window. The bench is locked, and the fault stays until its check
allows ABORT for a request raised within three reg_clk cycles of the reset.

To see the mutant figures beyond this fault, we ran the same command on a scratch copy of the
configuration whose design file leaves out the two reset runs (10 of 12 runs), once without the
extra bench and once with it. The copies are not committed, and these runs are not a sign-off of
the speed grade. Both ended ``SIGNOFF PARTIAL`` with bench, coverage (963 of 963 lines, 514 of
514 branches) and mutants passing.

.. list-table::
   :header-rows: 1

   * - Run
     - All mutants
     - Control mutants
     - Survivors
     - Time
   * - without the extra bench
     - 26 of 30
     - 19 of 20
     - 0, 7, 26, 27, 94
     - 9 min 48 s
   * - with the extra bench
     - 26 of 30
     - 20 of 20
     - 0, 7, 26, 27
     - 9 min 29 s

The two lists differ only at mutant 94, which the second run's mutants.csv gives as
``94,control,caught,"directed_tb.test=port_request,core_ns=12.5"``. The reset runs can only add
catches, so the full check will leave these survivors or fewer. We also ran the directed bench
by hand on the speed grade's mutated netlist under the sign-off's simulator. With
``+signoff_mutant=94`` the port test failed with the three lines of the base's record, and with
``+signoff_mutant=108`` (an extent counter bit in this draw) the band test failed.

Survivor checks
~~~~~~~~~~~~~~~

survivors.py now takes ``--rev fast``. The mutations and bad mutants are taken from the speed
grade's own mutants.csv and stand at the same lines as revision 2's, and the checks keep revision
2's keys. Control mutant 94 keeps its proof for functional mode beside the port test.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Line
     - Result
     - Time
   * - 0
     - tsg_order.v:195
     - equal for every WEDGES from 128 to 512 (enumeration)
     - 2.1 s
   * - 26
     - tsg_xlate.v:404
     - proved equivalent, witness at step 71
     - 110 s
   * - 27
     - tsg_order.v:570
     - proved equivalent (9-induction with lemmas), witness at step 29
     - 761 s
   * - 7
     - tsg_merge.v:392
     - proved equivalent (2-induction with lemmas), witness at step 25
     - 92 s
   * - 94 (control)
     - tsg_regport.v:80
     - caught by the port test, and proved equivalent with test_mode at 0, witness at step 1
     - 0.7 s

``make REV=fast PIN_CPUS=12-14 survivors`` ran the directed tests and then the checks, and ended
``5 passed, 0 failed`` in 16 min 09 s. ``survivors-bad`` ended ``0 passed, 5 failed`` in 2 min
20 s, on mutants 29 (outside the multiples), 23 (counterexample at step 90), 16 (step 15), 93
(step 25) and 91 (step 8). After the bench's change, ``survivor-tests`` and
``survivor-tests-bad`` under the project's own simulator gave the results of the directed tests'
Runs table in all four revisions.

With the reset sweep taken to the interface notes in release 1.3.1, the full mutant check of
the speed grade ran in R8 and R9 with all twelve runs and the extra bench, and read 26 of 30 and
20 of 20, with survivors 0, 7, 26 and 27, as the run without the reset runs above
(runs/speed-grade.rst, R9).

What stays unchecked in the speed grade:

- As in the earlier revisions, survivors 7 and 27 rest on legal tables and a legal WEDGES, and
  the port test catches mutant 94 only when reg_req falls in the last reg_clk cycle of the reset.
- The directed bench on the speed grade's netlists. The sign-off's gate-level runs take the
  design's bench only.
