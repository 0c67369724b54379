# Pertuis-TSG

Pertuis-TSG is the transfer segmenter of a nearline disk controller. It takes up to 32
tagged commands from the host protocol engine, translates each through the slip list
and the zone table into cylinder, head and sector extents, ranks the queued commands by
access time (seek from a 16-point curve plus the rotational wait) on every servo wedge,
and cuts the chosen command into track segments for the disk formatter, one segment per
cycle within a track. It is built for sky130hd at 75 MHz with seven SRAM macros and six
evaluator lanes, and as an 80 MHz speed grade of the same function in the same outline.

![Routed layout of the base](runs/routed.png)

Three revisions are **signed off** in release 1.2: the base (revision 0), the final drop
(revision 1), which adds head-switch and write-settle penalties and an aging bound in the same
outline, and revision 2, which adds STATUS.AGED and is made as a metal-only change of the
drop's finished layout with its spare cells. `make signoff SIGNOFF_FLAGS=--record` on a clean
clone (runs R5 and R6, runs/revision-2.rst) built all three from synthesis to GDS, passed every
project check and both comparisons of a frozen layout, and ended `SIGNOFF PASS tsg-base`,
`SIGNOFF PASS tsg-drop` and `SIGNOFF PASS tsg-metal`. Revision 2 was then signed off with the
release bars. Every figure of these three columns comes from R6, which gave the same figures as
R5 and, for the base and the drop, as R3 of release 1.1. R7 of release 1.3, R9 of release
1.3.1 and R11 of release 1.4 gave them again.

The 80 MHz speed grade (tsg-fast) is **signed off** in release 1.4, laid out again with clock
gates that synthesis adds to save logic power. `make signoff` on a clean clone (run R11,
runs/power.rst) ended `SIGNOFF PASS` for all four revisions, and the speed grade's release run
passed. Its logic power on the workload fell from 17.42 to 15.98 mW, short of the 15.7 mW aimed
at, and its drop on VPWR reads 2.95% against the 2.85% aimed at. Both misses are listed in
signoff/pending (Status). Its column comes from R11. Release 1.3.1's layout of the speed grade
(R9) stays buildable from commit 8ac0d30 with the current lock, whose files all equal that
commit's.

## Targets

| Target | Specification | Base, measured | Final drop, measured | Revision 2, measured | Speed grade, measured | Source |
|---|---|---|---|---|---|---|
| Core clock, setup | 13.333 ns at ss, 1.60 V, 100 C (speed grade 12.5 ns) | +0.422 ns, all modes and corners | +0.396 ns | +0.395 ns | +0.303 ns at 12.5 ns | sign-off |
| Hold | 50 ps uncertainty | +0.118 ns | +0.090 ns | +0.090 ns | +0.087 ns | sign-off |
| Register port clock | 40 ns, asynchronous | met in every mode and corner | met | met | met | sign-off |
| Scan shift | 25 MHz | setup +4.751 ns; 8 chains shift correctly | setup +6.448 ns; 8 chains | setup +6.441 ns; 8 chains, the 3 used spare flops on them | setup +5.959 ns; 8 chains, chain 7 with the reg_clk spare flop | sign-off and scan shift check |
| Cells | about 36,000 | 34,502 at six lanes (-4.1%) | 35,984 | 36,020 synthesized; layout cells are the drop's | 36,322 synthesized | synthesis, utilization check |
| Utilization | 44% for the synthesized base and macros; drop and speed grade 48% or less routed | 44.00% netlist, 47.42% routed | 44.28% netlist, 47.90% routed (47.904) | 47.904%, the drop's | 44.29% netlist, 47.61% routed (47.609) | utilization check and sign-off |
| Metal-only change | no cell added, removed, moved or resized | | | 0, 0, 0, 0; 14 spares of 6 clusters used; 224 nets rerouted |  | sign-off frozen check |
| Mask layers changed | metal and via layers only | | | mcon, met1 to met4 and their vias; front-end layers, via4 and met5 unchanged |  | GDS layer comparison |
| Spare clusters | every logic cell within 300 um of one | 42 clusters, farthest cell 297.8 um | 46 clusters, 298.9 um | 40 untouched, used ones as planned | 44 clusters, farthest cell 297.5 um; a reg_clk spare flop with 69 of the 95 reg_clk flops within 300 um | spare check |
| Outline | 3.5:1, long edges north and south | die 3,969.98 x 1,134.24 um, core 3,950.48 x 1,128.80 um | the base's, exactly | the base's, exactly | the base's, exactly | doc/spec.rst, Floorplan; frozen check |
| Pins, macros, grid | as the base's, exactly | | equal | equal | equal | frozen layout check and sign-off frozen check |
| Static IR drop | 3% per rail, 5 mW per SRAM (speed grade 5.4 mW) | 2.73% VPWR, 2.53% VGND | 2.75%, 2.55% | 2.75%, 2.55% | 2.95%, 2.74% (aim 2.85%, open on VPWR) | sign-off (estimate: typical SRAM view) |
| Layers | signals met1 to met4, grid met4 and met5 | as specified | as specified | as specified | as specified | sign-off routing check |
| DRC and LVS | clean | 0 markers, clean | 0 markers, clean | 0 markers, clean | 0 markers, clean | sign-off (metal density not checked by the deck) |
| Segments within a track | 1 per cycle; the interface's one exception is a pause of up to five cycles after a slipped run that holds three or more split sectors | 1.0 over 2,827 segments | 1.0 over 2,827 | 1.0 over 2,827 | 1.0 over 2,827 | bench, +test=workload |
| Re-rank after a servo word | 9 + passes = 15 cycles | 14 cycles | 15 cycles | 15 cycles | 15 cycles | bench, +test=workload |
| Lanes | 4 to 12 | 6 (six passes) | 6 | 6 | 6 | bench, CAPABILITY |
| Unknown outputs after reset | none | none, RTL and routed netlist | none | none, AGED included | none, RTL and routed netlist | four-state reset check |
| Coverage | 90% of lines and branches | 100% (926 lines, 488 branches) | 100% (953, 510) | 100% (963, 514) | 100% (963, 514) | sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | 26 of 30, 19 of 20 | 26 of 30, 19 of 20 | 26 of 30, 20 of 20 | sign-off |
| Logic power on the workload | speed grade: 15.7 mW or less at the typical corner (release 1.4) | | | | 15.98 mW (from 17.42), open | logic-power check on sign-off's power table |
| Bench time | 40 s | 9.2 s for nine runs | 15.1 s for eleven runs | 15.2 s for twelve runs | 15.8 s for twelve runs (R11) | sign-off figure rtl_simulation_s |

The drop's routed layout, the two layouts' cells with the spare clusters highlighted (from R3
of release 1.1; R6 rebuilt the same layouts), and revision 2's change over the drop's cells
(from R6) are shown below.

![Routed layout of the final drop](runs/routed-drop.png)

![Cells of the base, spare clusters highlighted](runs/spares.png)

![Cells of the final drop, spare clusters highlighted](runs/spares-drop.png)

![Revision 2: the rewired nets in green over the drop's cells, spare clusters in magenta](runs/change-metal.png)

The speed grade's routed layout of release 1.4, its cells with the spare clusters
highlighted, and its core_clk tree with the gated subtrees shown (R11):

![Routed layout of the 80 MHz speed grade](runs/routed-fast.png)

![Cells of the speed grade, spare clusters highlighted](runs/spares-fast.png)

![Clock tree of the speed grade: the running tree in green, the gated subtrees in yellow, the clock gates in magenta](runs/clock-fast.png)

## Building

`make ci` is the test command. For each revision (the base, the final drop and the speed
grade) it runs the bench, coverage and mutants through the sign-off command (`signoff run
signoff/tsg.toml -D rev=REV --only lock,design,bench,coverage,mutants`, and
signoff/tsg-fast.toml for the speed grade) and the reset sweep on two broken copies of the
register port, then synthesis, the floorplan, scan and
placement with the project's placement, floorplan and utilization checks, equivalence of the
placed netlist with the RTL, and the early sign-off of the placed layout. For revision 2 it
runs the bench, coverage, mutants and the broken copies only, and says so: revision 2 is a change of the drop's
routed database, so the flow through global placement does not apply to it.

`make signoff` builds the four revisions from a clean checkout to GDS, runs the project's own
checks on each (scan shift through every chain, the four-state reset check, the bench's reset
sweep on two broken copies of the register port, utilization and
cell count, the spare check, the clock report and the hand-off views, and for revision 2 the
layer-by-layer GDS comparison with the drop's), the whole sign-off of each in every mode and
corner, and the comparisons of the drop's, revision 2's and the speed grade's layouts with the
base's (pins, macros and grid, exactly). `make REV=fast` lays out the speed grade: revision
2's sources with the patches of eco/fast, constraints/func_fast.sdc at 12.5 ns and the
overrides of flow/settings_fast.tcl. `make REV=metal` runs revision 2's stage on the drop's finished
database: it finds the plan by query (reports/plan.txt), rewires the spares and routes the
changed nets again, in about a minute. `make signoff-rev REV=base` (or `drop`, `metal`) does
one revision (also `fast`); the base or the drop takes about half an hour and 30 GB. `make handoff` writes
the views for chip integration (GDS, abstract LEF, netlists with and without supply pins,
Liberty and SPEF for each corner, one SDC per mode) to build/handoff/, build/drop/handoff/ and
build/metal/handoff/ and build/fast/handoff/.

The project needs the installed `signoff` command, which is its sign-off, and the tools
named in [tools/README.rst](tools/README.rst), which also says which tool runs each step.
The kits are sky130A's sky130_fd_sc_hd cells and sky130_sram_macros under `$PDK_ROOT`.
`build/` holds every generated file and can be removed at any time. A stage is redone when
the content of its inputs changes.

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/, model/ | the testbench and the reference model |
| constraints/ | one SDC for each mode (func, shift) |
| flow/ | floorplan, grid, scan, placement, clock tree, routing, finishing and hand-off stages, with their checks |
| checks/ | the project's own checks of the finished block |
| tools/ | the synthesis script and the tool commands |
| signoff/ | sign-off configurations of the four revisions, the specification's locked limits and the open items |
| eco/drop/ | the final drop's patches to the RTL, model and bench, and its design file |
| eco/metal/ | revision 2's patches on top of the drop's, and its design file |
| eco/fast/ | the speed grade's design file (it has no RTL patch) |
| doc/ | specification, interface, plan review and integration notes |
| runs/ | run table and run records |

## Status

Closed: the three revisions, signed off in R5 and again in R6 (runs/revision-2.rst), with
R6's release run of revision 2 and R4's release runs of the base and the drop
(runs/release-1.1.rst): the specification with the final drop's, release 1.1's and revision
2's reviewed plans (doc/spec.rst, doc/interface.rst, doc/design_review.rst), the base's RTL
at six lanes (frozen at commit 75f0106), the drop's RTL, model and bench as patches in
eco/drop/, revision 2's as patches in eco/metal/ on top of them, the three testbenches with
their coverage and mutant bars, the flow to GDS with its spare clusters, sizing back, setup
ECO round, detour repeaters, two antenna rounds and decap, revision 2's metal-only stage
with its plan found by query, its own checks (the spare check with the plan's used spares
and its bad layouts among them, and the GDS layer comparison), the frozen comparisons of the
drop's and revision 2's layouts with the base's, the hand-off views of the three revisions
with stand-alone constraints, the integration notes (doc/integration.rst) and the CI runs for
the three revisions. The testbench and the model are locked with the limits.

Release 1.3 adds the 80 MHz speed grade. Closed for it: the plan (doc/spec.rst, Speed grade)
with its trial and the drop's paths at 12.5 ns by family, its fresh-reader review (R52 to
R57), the flow at 12.5 ns with the seek-curve fence, the size-down step on routed wires, two
detour rounds and a reg_clk spare flop, every layout, timing, power and deck check of its
sign-off, its own checks and frozen comparison in R7, its hand-off views, its CI steps, the
directed tests and survivor checks of its mutants, and runs/speed-grade.rst.

Release 1.3.1 signs the speed grade off. The bench's reset sweep changed, and nothing else in
the bench, model or RTL (doc/design_review.rst, R58). The sweep demanded a normal access for
every request raised after core_rst_n fell. The interface notes (Resets) let a request raised
in the three reg_clk cycles after the fall end with ABORT, since the port sees the reset through
a synchronizer, and at 12.5 ns one step raised its request 1 ns after the fall. The sweep now
accepts either outcome in that window (a normal access, or ABORT with reg_rdata 0), and stays
strict from the third cycle on. The sweep had no step for that strict half, and sixteen wait
steps now raise a request three to five cycles after the fall, with the core still in reset, and
each must wait, start at the edge where the port sees the core leave reset, and end with no
ABORT. A reset that falls exactly on a reg_clk edge now falls 1 ps after it, since the
simulation gives such a fall no order against the edge (at 12.5 ns only). Two broken copies of
the register port fail the changed sweep on their lines (`make reset-sweep-bad`, an own check of
every revision and a CI step).

Release 1.4 lays the speed grade out again for power, with revision 2's RTL, the bench and the
limits unchanged (doc/spec.rst, Speed grade, Power; runs/power.rst). Closed for it: the
breakdown of release 1.3.1's logic power by group and clock subtree, the plan and its
fresh-reader review (R59 to R69), synthesis gating of 294 enable bits with 28 sdlclkp_1 gates
whose test enable the scan stage puts on scan_en, proofs of the synthesized, placed and finished
netlists with the synthesis hints, the floorplan check of every gate's test enable, the logic
power check with four bad inputs (`make logic-power`, `make logic-power-bad`), the power at
three corners (`make power-corners`), the clock tree picture, and R57 (the ECO stage's
extraction now goes through a layout hook, and R11's layouts of the three released revisions
equal byte for byte those that release 1.3.1's commit builds, run B1).

RTL freeze: the base revision's RTL is frozen as it stands at commit 75f0106, and the outline
is fixed from its netlist (doc/spec.rst, RTL freeze and Floorplan). The final drop's RTL,
model and bench changes stand as patches in eco/drop/, which make applies to a copy under
build/drop/, and revision 2's as patches in eco/metal/, applied after the drop's to a copy
under build/metal/.

Open and known weaknesses:

- The reset sweep's window check accepts a write that ends with ABORT and leaves the new word.
  A copy of the port that sends the held write to the core after answering ABORT passed the
  reset test at both clocks, because that write lands before the bench reads the word back. That an
  aborted access is not performed again rests on the bench's monitor of one acknowledge per
  request, and is not seen in the memory.
- The speed grade's logic power is 15.98 mW on the workload, against the 15.7 mW that release
  1.4 aimed at, and its drop on VPWR 2.95%, against 2.85% (VGND 2.74% meets it). Both are in
  signoff/pending (logic-power, logic-power-ir-VPWR). Synthesis gates 294 of the 575 enable bits
  that it takes as candidates, and 984 enable bits stay on the running clock. Eight layouts
  were tried (P1 to P8): clock tree settings made later trees (4.27 to 6.01 ns of insertion
  against 3.754) and clock rules on every level took the layout to 48.03%. The new placement
  puts more logic beside the memory row, so the drop rose by 0.012 points with 1.44 mW less
  power. The drop leaves 0.05 points of the 3% bar, and a change that moves the curve fence or
  the logic beside the memories must be judged by the ir check.
- The speed grade's core_clk port registers lie within 0.427 ns of the mean at ss, against
  0.5 ns allowed (0.213 ns in release 1.3.1).
- In the speed grade's new layout the reg_clk spare flop has 69 of the 95 reg_clk flops
  within 300 um of route, the farthest at 379 um (in release 1.3.1 all 95 lay within 122 um).
  The spare check asks for more than half and passes, but a fix on the farthest flops of the
  register port would need a longer wire (doc/integration.rst, Spare cells and decoupling,
  Speed grade).

- Revision 2's AGED flag is set by the offering rank's reading of the command's aging
  count, not by the count at the take. The two differ in one case, a command whose count
  reaches 0 after its pass read it and which is then taken by a later rank with no pass
  between (doc/design_review.rst, R42, serious). The letter of the request cannot be built
  from the spare cells. The definition awaits the customer's confirmation.
- The sign-off configuration of revision 2 has no `except` list in its [frozen] table. With
  an except that named the 14 used spare cells, the frozen check failed with "14
  frozen.except names that match no change", because a change in metal alone leaves
  base_layers unchanged, so the list was taken out and base_layers is held without
  exception.
- A take and a STATUS access at one core edge are not visible as such at the ports, so the
  bench accepts either outcome inside an access's window (R49), and an RTL mutant that swaps
  the set's and the clear's priority could survive it.
- The publish net of the ordering unit drives 820 um after the change, 94% of its
  capacitance limit by the flow's estimate (doc/spec.rst, Revision 2). Sign-off's electrical
  check passed.
- Test patterns made for the drop must be made again for revision 2, since the three used
  spare flops take functional inputs in scan capture.
- The drop reads 47.904% by sign-off's figure, and so does revision 2. It is under the
  specification's 48%, but it leaves 0.096 points for the next change, 180 um2 short of the
  0.10 points planned (runs/area-growth.rst). 40 of the 46 spare clusters remain untouched
  after revision 2 (doc/integration.rst, Revision 2).
- The placement guide that holds the lanes west over the small memories was tried twice and
  overflowed global routing at the channel mouths (runs/drop-layout.rst). The lanes are left
  unguided.
- The DRC deck does not check metal density, the four-state reset check runs at one reset
  phase, and the scan check is a logical shift simulation. Memory timing, power and IR drop
  rest on the typical-only SRAM view and are estimates, and so is the decap's 7.8 nF.
- Surviving mutants: 0, 7, 26 and 27 of the 30 drawn survive in every revision. They are
  decided by enumeration and unit proofs on each revision's RTL (runs/survivors.rst, `make
  survivors REV=base`, `drop`, `metal` or `fast`). Of the 20 control mutants, 94 (a request
  flop without reset) and 108 survive in the base and 94 in the drop and revision 2. A
  directed test among the project's checks (checks/directed_tb.sv, `make survivor-tests`)
  catches 94 in scan capture and 108 in every revision, and fails on both mutants in their
  copies (`make survivor-tests-bad`). The sign-off command still counts them as survivors in
  the released revisions, whose configuration has no extra bench; the speed grade's configuration runs the
  directed test in its mutant check. The port test catches 94 only when reg_req falls in the
  last reg_clk cycle of the reset.
- Known weaknesses of the own checks and the benches are listed in runs/first-pass.rst,
  runs/closure.rst, runs/release.rst, runs/release-1.1.rst, runs/revision-2.rst and
  runs/speed-grade.rst.

## Release 1.4

Release 1.4 is the design and scripts of commit 6c0c52e: the three released revisions,
unchanged and byte for byte release 1.3.1's layouts, and the 80 MHz speed grade laid out
again with clock gates that synthesis adds (doc/spec.rst, Speed grade, Power; runs/power.rst).
Revision 2's RTL, the bench, the limits and the constraints are unchanged. The commits after
6c0c52e change only documents, run records and runs/signoff.csv. It was signed off by these
runs, on a clean clone beside the lock folder with an empty build folder:

| Run | Command | Verdict |
|---|---|---|
| R10, clone of 6c0c52e | `make signoff THREADS=6 PIN_CPUS=0-11 SIGNOFF_FLAGS=--record` | cut off with its machine before its end; its build and logs were lost, and none of its figures is used |
| R11, clone of 0246eec (6c0c52e's design and scripts) | `make signoff THREADS=6 PIN_CPUS=0-11 SIGNOFF_FLAGS=--record` (84 min) | `SIGNOFF PASS tsg-base` (29 checks), `SIGNOFF PASS tsg-drop` (30 checks), `SIGNOFF PASS tsg-metal` (30 checks), `SIGNOFF PASS tsg-fast` (30 checks); every own check of the four revisions and the three frozen layout checks pass, logic-power with its two listed misses open; the record rewrote the speed grade's rows of runs/signoff.csv and left the other three revisions' rows unchanged |
| R11 release, speed grade | `signoff run signoff/tsg-fast.toml -D rev=fast --release -j 6` on R11's build | `SIGNOFF PASS tsg-fast: 31 passed` (26 min), record and frozen included; the release counts the bench's own catches, 26 of 30 mutants and 19 of 20 in control (control mutant 94 survives, bar 70%), and 100% coverage |
| B1, clone of 8ac0d30 | `make REV=fast finish`, then `base`, `drop`, `metal`, beside the current lock; `make REV=fast signoff-timing` | the four finished DEFs built; the base's, the drop's and revision 2's equal R11's byte for byte; the speed grade's sign-off setup +0.22755 ns and hold +0.098242 ns, R9's to the digit |

Measured against release 1.4's targets for the speed grade (R11, runs/power.rst):

| Figure | Release 1.3.1 (R9) | Target | Release 1.4 (R11) | |
|---|---|---|---|---|
| Logic power on the workload, typical corner | 17.42 mW | 15.7 mW or less | 15.98 mW | missed, listed in signoff/pending (logic-power) |
| Static drop, VPWR | 2.94% | 2.85% or less | 2.95% | missed, listed (logic-power-ir-VPWR) |
| Static drop, VGND | 2.73% | 2.85% or less | 2.74% | met |
| Setup at 12.5 ns, all modes and corners | +0.228 ns | 0 or more, +0.100 ns left | +0.303 ns | met, no slack spent |
| Hold | +0.098 ns | +0.050 ns or more | +0.087 ns | met |
| Routed utilization | 47.795% | 48% or less | 47.609% | met |
| core_clk insertion at ss | 3.754 ns | no more than R9's | 3.509 ns | met; port register skew 0.427 ns (0.5 allowed) |
| DRC, LVS, antennas, electrical, frozen | pass | pass | pass | met |

Beside synthesis gating (P1), four measures were laid out, each with its cause recorded in
runs/power.rst: leaf cells and sizes for power (P2 to P5), a looser skew bound (P6), clock
rules on every level (P7), and fewer gates, each with its subtree built below it (P8). None
reached the power aim without a later tree or more area, so the best layout that passes
sign-off (P1's, rebuilt by R11) is released with both misses listed.
What limits them: synthesis gates 294 of the 575 candidate bits and 984 enable bits stay on the
running clock with revision 2's RTL unchanged; the tree builder adds levels for any leaf
setting; and the drop's worst point is at a memory's supply pin, where the new placement puts
more logic beside the memory row.

Release 1.3.1's layout of the speed grade stays buildable from its commit (8ac0d30) with the
current lock, whose files all equal that commit's (run B1). `make handoff` rebuilds the speed
grade's views, and R11 wrote and checked them. Releases 1.0 (03819e7), 1.1 (026b3c9), 1.2
(4397052), 1.3 (6d1501a) and 1.3.1 (8ac0d30) stay buildable from their commits.

`.ci/run` on a clean clone of 65852bf with an empty HOME passed in 18 min 02 s.

## Release 1.3.1

Release 1.3.1 is the design and scripts of commit 8ac0d30: the four revisions of release 1.3,
with the bench's reset sweep taken to the interface notes (Status) and its check on two broken
copies of the register port. The RTL, the flow and every layout are release 1.3's, and R9 rebuilt
the four finished DEFs byte for byte. The commits after 8ac0d30 change only documents and run
records. It was signed off by these runs, on a clean clone beside the lock folder with an empty
build folder:

| Run | Command | Verdict |
|---|---|---|
| R8, clone of 904747f | `make signoff THREADS=6 PIN_CPUS=0-11 SIGNOFF_FLAGS=--record` (95 min) | `SIGNOFF PASS` of the base, the drop and revision 2; `SIGNOFF FAIL tsg-fast` on coverage alone, where the coverage build ordered a reset that falls exactly on a reg_clk edge differently (runs/speed-grade.rst, R8); fixed in 36f5389 |
| R9, clone of 8ac0d30 | `make signoff THREADS=6 PIN_CPUS=0-11 SIGNOFF_FLAGS=--record` (92 min) | `SIGNOFF PASS tsg-base` (29 checks), `SIGNOFF PASS tsg-drop` (30 checks), `SIGNOFF PASS tsg-metal` (30 checks), `SIGNOFF PASS tsg-fast` (30 checks); every own check of the four revisions, `reset-sweep-bad` among them, and the three frozen layout checks pass; the record left runs/signoff.csv unchanged |
| R9 release, speed grade | `signoff run signoff/tsg-fast.toml -D rev=fast --release -j 6` on R9's build | `SIGNOFF PASS tsg-fast: 31 passed` (30 min), record and frozen included |

The speed grade's coverage (100%) and mutants (26 of 30, 20 of 20) are in the Targets table and
runs/speed-grade.rst, since the record option keeps no coverage or mutant figure for any
revision. The three released revisions kept every coverage and mutant figure of R7. `.ci/run`
on a clean clone of b199b43 with an empty HOME passed in 19 min 07 s.

## Release 1.3

Release 1.3 is the design and scripts of commit 6d1501a: the three released revisions,
unchanged in function and figures, and the 80 MHz speed grade. The commits after it change
only documents and run records. It was made by this run, on a clean clone beside the lock
folder with an empty build folder:

| Run | Command | Verdict |
|---|---|---|
| R7, clone of 6d1501a | `make signoff THREADS=6 PIN_CPUS=0-11 SIGNOFF_FLAGS=--record` (98 min) | `SIGNOFF PASS tsg-base` (29 checks), `SIGNOFF PASS tsg-drop` (30 checks), `SIGNOFF PASS tsg-metal` (30 checks), `SIGNOFF OPEN tsg-fast` (26 passed; open: bench, coverage, mutants, gatesim); every own check of the four revisions and the three frozen layout checks pass; runs/signoff.csv keeps the three revisions' rows and gains tsg-fast's |

In release 1.3 the speed grade was not signed off, and no release run of it was made. `make handoff`
writes the views of the four revisions; R7 wrote and checked the speed grade's. Releases 1.0
(03819e7), 1.1 (026b3c9) and 1.2 (4397052) stay buildable from their commits, and so does
1.3 (6d1501a).

## Release 1.2

Release 1.2 is the design and scripts of commit 4397052, the three revisions. The commits
after it change only documents, run records, runs/signoff.csv and the survivor checks
(checks/survivors/ and their Makefile targets), which sign-off does not run. It was signed off by
these runs, each on a clean clone beside the lock folder with an empty build folder:

| Run | Command | Verdict |
|---|---|---|
| R5, clone of 4397052 | `make signoff THREADS=6 PIN_CPUS=0-11 SIGNOFF_FLAGS=--record` (74 min) | `SIGNOFF PASS tsg-base` (29 checks), `SIGNOFF PASS tsg-drop` (30 checks), `SIGNOFF PASS tsg-metal` (30 checks), every own check and both frozen layout checks pass; wrote tsg-metal's rows of runs/signoff.csv |
| R6, clone of 3bf6264 (4397052's design and scripts) | `make signoff THREADS=6 PIN_CPUS=0-11 SIGNOFF_FLAGS=--record` (90 min) | the same verdicts; the record left runs/signoff.csv unchanged |
| R6 release, revision 2 | `signoff run signoff/tsg.toml -D rev=metal --release -j 6` on R6's build | `SIGNOFF PASS tsg-metal: 31 passed` (28 min), record and frozen included |

R5's build was lost with its machine before its release run ended, so R6 repeated the whole
run. The base and the drop are the same as in release 1.1, and their release runs are R4's.
`make handoff` rebuilds the views of the three revisions; R5 and R6 wrote and checked them.
doc/integration.rst says what changed between revisions 1 and 2, which mask layers differ,
and which spares remain.

## Release 1.1

Release 1.1 is the design and scripts of commit 026b3c9, both revisions. The commits after
it change only documents, run records, runs/signoff.csv and the Makefile line that prints the
last lines of both sign-off logs. It was signed off by these runs, each on a clean clone
beside the lock folder with an empty build folder:

| Run | Command | Verdict |
|---|---|---|
| R3, clone of 026b3c9 | `make signoff THREADS=6 PIN_CPUS=0-11 SIGNOFF_FLAGS=--record` (59 min) | `SIGNOFF PASS tsg-base` (29 checks), `SIGNOFF PASS tsg-drop` (30 checks), every own check and the frozen layout check pass |
| R4, clone of a1c6074 (026b3c9's design and scripts) | `make signoff THREADS=6 PIN_CPUS=0-11` (47 min) | `SIGNOFF PASS tsg-base` (30 checks, record included), `SIGNOFF PASS tsg-drop` (31 checks, record and frozen included), every own check and the frozen layout check pass; the 42 recorded figures equal R3's to the six digits that runs/signoff.csv keeps |
| R4 release, base | `signoff run signoff/tsg.toml -D rev=base --release -j 6` on R4's build (26 min) | `SIGNOFF PASS tsg-base: 30 passed`, record included |
| R4 release, drop | `signoff run signoff/tsg.toml -D rev=drop --release -j 6` on R4's build (30 min) | `SIGNOFF PASS tsg-drop: 31 passed`, record and frozen included |

A base release run on R3's build had also passed (`SIGNOFF PASS tsg-base: 30 passed`, 34
min). The drop's release run on that build was stopped before it ended and the build was not
kept, so both release runs were made again on R4's build.

`make handoff` rebuilds the views of both revisions from the finished layouts; R3 and R4
wrote and checked them (the hand-off check is one of the own checks). The netlists carry the spares,
and the supply-pin netlist and the GDS carry the decap. doc/integration.rst gives where the
spares are, how a metal-only change uses them and the decoupling added, with R3's figures.

## Release 1.0

Release 1.0 is the design and scripts of commit 03819e7, both revisions, and stays buildable
from that commit. The commits after it up to release 1.1 changed only documents, run records
and runs/signoff.csv. It was signed off by these runs, all
on one clean clone of 03819e7 beside the lock folder, on one build:

| Run | Command | Verdict |
|---|---|---|
| R1 | `make signoff THREADS=6 PIN_CPUS=0-11 SIGNOFF_FLAGS=--record` (52 min) | `SIGNOFF PASS tsg-base` (29 checks), `SIGNOFF PASS tsg-drop` (30 checks), every own check and the frozen layout check pass |
| R1 release, base | `signoff run signoff/tsg.toml -D rev=base --release` (32 min) | `SIGNOFF PASS tsg-base: 30 passed`, record included |
| R1 release, drop | `signoff run signoff/tsg.toml -D rev=drop --release` (36 min) | `SIGNOFF PASS tsg-drop: 31 passed`, record and frozen included |

The hand-off views of both revisions (GDS, abstract LEF, netlists with and without supply
pins, Liberty and SPEF for each corner, func.sdc and shift.sdc) were written and checked in R1
(`make handoff` rebuilds them to build/handoff/ and build/drop/handoff/). doc/integration.rst
now gives release 1.1's figures.
