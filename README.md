# Pertuis-TSG

Pertuis-TSG is the transfer segmenter of a nearline disk controller. It takes up to 32
tagged commands from the host protocol engine, translates each through the slip list
and the zone table into cylinder, head and sector extents, ranks the queued commands by
access time (seek from a 16-point curve plus the rotational wait) on every servo wedge,
and cuts the chosen command into track segments for the disk formatter, one segment per
cycle within a track. It is built for sky130hd at 75 MHz with seven SRAM macros and six
evaluator lanes.

![Routed layout](runs/routed.png)

The base revision is **signed off**: `make signoff-rev REV=base SIGNOFF_FLAGS=--record` on a
clean clone of commit 15ecfc8 (run S4, runs/closure.rst) built it from synthesis to GDS, passed
every project check and ended `SIGNOFF PASS tsg-base`, and `signoff run signoff/tsg.toml
--release` on that build passed with nothing open. The figures below come from S4. Since S4 the
flow gained a setup ECO round after routing (runs/drop-layout.rst); on the base it gave sign-off
setup +0.443 ns and hold +0.080 ns at 47.31% (`--only slack,electrical,clocks,antenna` on the
working build of commit 7daed6d), but no whole run has been made with it.

The final drop (revision 1), which adds head-switch and write-settle penalties and an aging bound
in the same outline, is **not signed off**. Its plan is reviewed (rows R23 to R31), its RTL,
model and bench stand as patches in eco/drop/, and its layout passes sign-off's timing, limits,
antennas and clocks (setup +0.205 ns, hold +0.102 ns), the frozen layout check against the
base's layout and the utilization check (47.91% routed) on the working build of commit 7daed6d.
Three of its eleven bench runs still fail (signoff/pending), and no whole sign-off run of it has
been made. Release 1.0 is not made.

## Targets

| Target | Specification | Base, measured | Source |
|---|---|---|---|
| Core clock, setup | 13.333 ns at ss, 1.60 V, 100 C | +0.125 ns, all modes and corners | sign-off, S4 |
| Hold | 50 ps uncertainty | +0.079 ns | sign-off, S4 |
| Register port clock | 40 ns, asynchronous | met in every mode and corner | sign-off, S4 |
| Scan shift | 25 MHz | setup +9.960 ns, hold +0.079 ns; 8 chains shift correctly | sign-off and scan shift check, S4 |
| Cells | about 36,000 | 34,509 at six lanes (-4.1%) | utilization check, S4 |
| Utilization | 44% for the synthesized base and macros | 44.00% netlist, 47.30% routed | utilization check, S4 |
| Outline | 3.5:1, long edges north and south | die 3,969.98 x 1,134.24 um (4,502,910 um2), core 3,950.48 x 1,128.80 um | doc/spec.rst, Floorplan; die-area goal, S4 |
| Static IR drop | 3% per rail, 5 mW per SRAM | 2.72% VPWR, 2.52% VGND (estimate: typical SRAM view) | sign-off, S4 |
| Layers | signals met1 to met4, grid met4 and met5 | as specified, routing check passes | sign-off, S4 |
| DRC and LVS | clean | 0 markers, clean (metal density not checked by the deck) | sign-off, S4 |
| Segments within a track | 1 per cycle | 1.0000 over 2,827 segments | bench, +test=workload, S4 |
| Re-rank after a servo word | 9 + passes = 15 cycles | 14 cycles, RANK_TIME agrees | bench, +test=workload, S4 |
| Lanes | 4 to 12 | 6 (six passes) | bench, CAPABILITY |
| Unknown outputs after reset | none | none, RTL and routed netlist | four-state reset check, S4 |
| Coverage | 90% of lines and branches | 100% (926 lines, 488 branches) | sign-off, S4 |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | sign-off, S4 |
| Bench time | 40 s | 9.99 s for nine runs | sign-off, S4 |

The final drop's figures so far come from its working build at commit 7daed6d's flow (`make
REV=drop finish`, then `signoff run signoff/tsg.toml -D rev=drop --only
slack,electrical,clocks,antenna`), not from a whole run:

| Target | Specification | Final drop, measured | Source |
|---|---|---|---|
| Core clock, setup | 13.333 ns at ss | +0.205 ns, all modes and corners | sign-off timing only |
| Hold | 50 ps uncertainty | +0.102 ns | sign-off timing only |
| Utilization | 48% or less routed | 47.91% routed (44.28% synthesized netlist) | utilization check |
| Outline, pins, macros, grid | as the base's, exactly | equal | frozen layout check, sign-off frozen check not yet run |
| Cells | about 8% more logic | 35,991 (+12,498 um2, 3.6%) | synthesis |
| Bench | every run passes | 8 of 11 runs pass | signoff/pending |

## Building

`make ci` is the test command. For each revision (the base, then the final drop) it runs the
bench, coverage and mutants through the sign-off command (`signoff run signoff/tsg.toml -D
rev=REV --only lock,design,bench,coverage,mutants`), then synthesis, the floorplan, scan and
placement with the project's placement, floorplan and utilization checks, equivalence of the
placed netlist with the RTL, and the early sign-off of the placed layout.

`make signoff` builds both revisions from a clean checkout to GDS, runs the project's own
checks on each (scan shift through every chain, the four-state reset check, utilization and
cell count, the clock report and the hand-off views), the whole sign-off of each in every mode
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
| signoff/ | sign-off configuration of both revisions and the specification's locked limits |
| eco/drop/ | the final drop's patches to the RTL, model and bench, and its design file |
| doc/ | specification, interface, plan review and integration notes |
| runs/ | run table and run records |

## Status

Closed: the base revision, signed off in S4 with its release run (runs/closure.rst): the
specification, the RTL at six lanes (frozen at commit 75f0106), the testbench (nine runs in
9.99 s, 100% line and branch coverage, 26 of 30 mutants, the four survivors decided in
runs/survivors.rst), the flow to GDS with its own checks, the hand-off views with stand-alone
constraints, the integration notes (doc/integration.rst) and the CI flow for both revisions.
The breakdown of the layout's growth over synthesis is in runs/area-growth.rst.

RTL freeze: the base revision's RTL is frozen as it stands at commit 75f0106, and the outline
is fixed from its netlist (doc/spec.rst, RTL freeze and Floorplan). The final drop's RTL,
model and bench changes stand as patches in eco/drop/, which make applies to a copy under
build/drop/.

Open:

- The final drop's bench: workload, ranking and aging fail (signoff/pending), so its coverage
  and mutants are not judged, and its whole sign-off run, hand-off views and release run have
  not been made.
- A whole sign-off run of the base with the setup ECO round, and release 1.0.
- The placement guide that holds the lanes west over the small memories was tried twice and
  overflowed global routing at the channel mouths (runs/drop-layout.rst); the lanes are left
  unguided.
- Known weaknesses of the own checks are listed in runs/first-pass.rst and runs/closure.rst.
