# Pertuis-TSG

Pertuis-TSG is the transfer segmenter of a nearline disk controller. It takes up to 32
tagged commands from the host protocol engine, translates each through the slip list
and the zone table into cylinder, head and sector extents, ranks the queued commands by
access time (seek from a 16-point curve plus the rotational wait) on every servo wedge,
and cuts the chosen command into track segments for the disk formatter, one segment per
cycle within a track. It is built for sky130hd at 75 MHz with seven SRAM macros and six
evaluator lanes.

![Routed layout of the base](runs/routed.png)

Both revisions are **signed off** in release 1.1: the base (revision 0) and the final drop
(revision 1), which adds head-switch and write-settle penalties and an aging bound in the same
outline. Release 1.1 adds tied-off spare clusters for metal-only fixes and decap to both
layouts. `make signoff SIGNOFF_FLAGS=--record` on a clean clone of commit 026b3c9 (run R3,
runs/release-1.1.rst) built both from synthesis to GDS, passed every project check, the spare
check among them, and the comparison of the drop's layout with the base's, and ended
`SIGNOFF PASS tsg-base` and `SIGNOFF PASS tsg-drop`. Every figure in the table comes from R3,
but the bench time, which is R4's. R4, a second clean run of the same design and scripts,
gave the same figures.

## Targets

| Target | Specification | Base, measured | Final drop, measured | Source |
|---|---|---|---|---|
| Core clock, setup | 13.333 ns at ss, 1.60 V, 100 C | +0.422 ns, all modes and corners | +0.396 ns | sign-off, R3 |
| Hold | 50 ps uncertainty | +0.118 ns | +0.090 ns | sign-off, R3 |
| Register port clock | 40 ns, asynchronous | met in every mode and corner | met | sign-off, R3 |
| Scan shift | 25 MHz | setup +4.751 ns; 8 chains shift correctly | setup +5.779 ns; 8 chains | sign-off and scan shift check, R3 |
| Cells | about 36,000 | 34,502 at six lanes (-4.1%) | 35,984 | synthesis, utilization check, R3 |
| Utilization | 44% for the synthesized base and macros; drop 48% or less routed | 44.00% netlist, 47.42% routed | 44.28% netlist, 47.90% routed (47.904) | utilization check and sign-off, R3 |
| Room left for the next change | 0.10 points under 48% in the drop | | 0.096 points, 180 um2 short | sign-off, R3 |
| Spare clusters | every logic cell within 300 um of route | 42 clusters, farthest cell 297.8 um | 46 clusters, 298.9 um | spare check, R3 |
| Outline | 3.5:1, long edges north and south | die 3,969.98 x 1,134.24 um, core 3,950.48 x 1,128.80 um | the base's, exactly | doc/spec.rst, Floorplan; frozen check, R3 |
| Pins, macros, grid of the drop | as the base's, exactly | | equal | frozen layout check and sign-off frozen check, R3 |
| Static IR drop | 3% per rail, 5 mW per SRAM | 2.73% VPWR, 2.53% VGND | 2.75%, 2.55% | sign-off, R3 (estimate: typical SRAM view) |
| Layers | signals met1 to met4, grid met4 and met5 | as specified | as specified | sign-off routing check, R3 |
| DRC and LVS | clean | 0 markers, clean | 0 markers, clean | sign-off, R3 (metal density not checked by the deck) |
| Segments within a track | 1 per cycle | 1.0 over 2,827 segments | 1.0 over 2,827 | bench, +test=workload, R3 |
| Re-rank after a servo word | 9 + passes = 15 cycles | 14 cycles | 15 cycles | bench, +test=workload, R3 |
| Lanes | 4 to 12 | 6 (six passes) | 6 | bench, CAPABILITY |
| Unknown outputs after reset | none | none, RTL and routed netlist | none | four-state reset check, R3 |
| Coverage | 90% of lines and branches | 100% (926 lines, 488 branches) | 100% (953, 510) | sign-off, R3 |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | 26 of 30, 19 of 20 | sign-off, R3 |
| Bench time | 40 s | 7.6 s for nine runs | 12.2 s for eleven runs | sign-off figure rtl_simulation_s, R4 |

The drop's routed layout and the two layouts' cells with the spare clusters highlighted are
shown below. All pictures are from R3.

![Routed layout of the final drop](runs/routed-drop.png)

![Cells of the base, spare clusters highlighted](runs/spares.png)

![Cells of the final drop, spare clusters highlighted](runs/spares-drop.png)

## Building

`make ci` is the test command. For each revision (the base, then the final drop) it runs the
bench, coverage and mutants through the sign-off command (`signoff run signoff/tsg.toml -D
rev=REV --only lock,design,bench,coverage,mutants`), then synthesis, the floorplan, scan and
placement with the project's placement, floorplan and utilization checks, equivalence of the
placed netlist with the RTL, and the early sign-off of the placed layout.

`make signoff` builds both revisions from a clean checkout to GDS, runs the project's own
checks on each (scan shift through every chain, the four-state reset check, utilization and
cell count, the spare check, the clock report and the hand-off views), the whole sign-off of each in every mode
and corner, and the comparison of the drop's layout with the base's (pins, macros and grid,
exactly). `make signoff-rev REV=base` (or `REV=drop`) does one revision; a revision takes about
half an hour and 30 GB. `make handoff` writes the views for chip integration (GDS, abstract
LEF, netlists with and without supply pins, Liberty and SPEF for each corner, one SDC per mode)
to build/handoff/ and build/drop/handoff/.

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
| signoff/ | sign-off configuration of the three revisions and the specification's locked limits |
| eco/drop/ | the final drop's patches to the RTL, model and bench, and its design file |
| eco/metal/ | revision 2's patches on top of the drop's, and its design file |
| doc/ | specification, interface, plan review and integration notes |
| runs/ | run table and run records |

## Status

Closed: both revisions with spares and decap, signed off in R3 and again in R4, with R4's
release runs (runs/release-1.1.rst): the
specification with the final drop's and release 1.1's reviewed plans (doc/spec.rst,
doc/interface.rst, doc/design_review.rst), the base's RTL at six lanes (frozen at commit
75f0106) and the drop's RTL, model and bench as patches in eco/drop/, both testbenches with
their coverage and mutant bars, the flow to GDS with its spare clusters, sizing back, setup
ECO round, detour repeaters, two antenna rounds and decap, its own checks (the spare check
with its bad layouts among them), the frozen comparison of the drop's layout with the base's,
the hand-off views of both revisions with stand-alone constraints, the integration notes
(doc/integration.rst) and the CI flow for both revisions. The testbench and the model are
locked with the limits.

RTL freeze: the base revision's RTL is frozen as it stands at commit 75f0106, and the outline
is fixed from its netlist (doc/spec.rst, RTL freeze and Floorplan). The final drop's RTL,
model and bench changes stand as patches in eco/drop/, which make applies to a copy under
build/drop/.

Open and known weaknesses:

- The drop reads 47.904% by sign-off's figure. It is under the specification's 48%, but it
  leaves 0.096 points for the next change, 180 um2 short of the 0.10 points planned. Three
  recoveries were made (sizing back, buf_2 port buffers, and a smaller spare set that failed
  the reach and was given up); the shortfall is the planned spare set's 0.116 points
  (runs/area-growth.rst).
- No metal-only change has been made with the spares. The cost of a fix (about 0.95 ns with
  200 um legs, 1.35 ns at the full reach from an inv_1) comes from Liberty and the extraction
  rules, and a third of the drivers can take only a short first leg. 28% of the base's cells
  and 31% of the drop's have one cluster in reach. Spare flops exist for core_clk only.
- The placement guide that holds the lanes west over the small memories was tried twice and
  overflowed global routing at the channel mouths (runs/drop-layout.rst). The lanes are left
  unguided.
- The DRC deck does not check metal density, the four-state reset check runs at one reset
  phase, and the scan check is a logical shift simulation. Memory timing, power and IR drop
  rest on the typical-only SRAM view and are estimates, and so is the decap's 7.8 nF.
- Surviving mutants: 0, 7, 26 and 27 of the 30 drawn survive in both revisions. They are
  decided by enumeration and unit proofs on the base (runs/survivors.rst, make survivors), and
  the drop's copies are read as the same cases but were not proved again. Of the 20 control
  mutants, 94 (a request flop without reset) and 108 survive in the base and 94 in the drop.
  These two were not decided.
- Known weaknesses of the own checks and the benches are listed in runs/first-pass.rst,
  runs/closure.rst, runs/release.rst and runs/release-1.1.rst.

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
