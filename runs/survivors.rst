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
- The results are on single units, not at the ports of the block, and the lemma files follow
  the base's RTL. The sign-off check still counts these mutants as survivors.
