# Pertuis-TSG

Pertuis-TSG is the transfer segmenter of a nearline disk controller. It takes up to 32
tagged commands from the host protocol engine, translates each through the slip list
and the zone table into cylinder, head and sector extents, ranks the queued commands by
access time (seek from a 16-point curve plus the rotational wait) on every servo wedge,
and cuts the chosen command into track segments for the disk formatter, one segment per
cycle within a track. It is built for sky130hd at 75 MHz with seven SRAM macros and six
evaluator lanes.

![Routed layout](runs/routed.png)

The block is **not signed off**. `make signoff` on a clean clone of commit 79ceeb5 (run S3
in runs/first-pass.rst) built it from synthesis to GDS, passed every project check and 29
sign-off checks, and ended `SIGNOFF OPEN` on the mutant score alone (25 of 30 against 26).
The RTL is frozen at commit 75f0106, and the outline below is derived from its netlist. The
figures in the table come from S3 (the same layout as S2, whose figures runs/signoff.csv
records) unless the source says otherwise.

## Targets

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup | 13.333 ns at ss, 1.60 V, 100 C | +0.489 ns, all modes and corners | sign-off, S3 |
| Hold | 50 ps uncertainty | +0.125 ns | sign-off, S3 |
| Register port clock | 40 ns, asynchronous | met in every mode and corner | sign-off, S3 |
| Scan shift | 25 MHz | setup +10.105 ns, hold +0.125 ns; 8 chains shift correctly | sign-off and scan shift check, S3 |
| Cells | about 36,000 | 34,509 at six lanes (-4.1%) | utilization check, S3 |
| Utilization | 44% for the synthesized base and macros | 44.00% netlist, 47.58% routed | utilization check, S3 |
| Outline | 3.5:1, long edges north and south | die 3,969.98 x 1,134.24 um (4,502,910 um2), core 3,950.48 x 1,128.80 um | doc/spec.rst, Floorplan |
| Static IR drop | 3% per rail, 5 mW per SRAM | 2.71% VPWR, 2.52% VGND (estimate: typical SRAM view) | sign-off, S3 |
| Layers | signals met1 to met4, grid met4 and met5 | as specified, routing check passes | sign-off, S3 |
| DRC and LVS | clean | 0 markers, clean (metal density not checked by the deck) | sign-off, S3 |
| Segments within a track | 1 per cycle | 1.0000 over 2,827 segments | bench, +test=workload, S3 |
| Re-rank after a servo word | 9 + passes = 15 cycles | 14 cycles, RANK_TIME agrees | bench, +test=workload, S3 |
| Lanes | 4 to 12 | 6 (six passes) | bench, CAPABILITY |
| Unknown outputs after reset | none | none, RTL and routed netlist | four-state reset check, S3 |
| Coverage | 90% of lines and branches | 100% (926 lines, 488 branches) | sign-off, S3 |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30, 18 of 20 | sign-off, S3; signoff/pending |

## Building

`make ci` is the test command. It runs the bench, coverage and mutants through the sign-off
command (`signoff run signoff/tsg.toml --only lock,design,bench,coverage,mutants`), then
synthesis, the floorplan, scan and placement with the project's placement, floorplan and
utilization checks, equivalence of the placed netlist with the RTL, and the early sign-off
of the placed layout.

`make signoff` builds the block from a clean checkout to GDS, runs the project's own checks
(scan shift through every chain, the four-state reset check, utilization and cell count,
the clock report and the hand-off views) and then the whole sign-off in every mode and
corner. It takes about half an hour and 30 GB. `make handoff` writes the views for chip
integration (GDS, abstract LEF, netlists, Liberty and SPEF for each corner, SDC) to
build/handoff/.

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
| signoff/ | sign-off configuration and the specification's locked limits |
| doc/ | specification, interface and plan review |
| runs/ | run table and run records |

## Status

Closed: the specification, the full RTL at six lanes (frozen), the testbench (nine runs, all
passing, 100% line and branch coverage), the flow to GDS with its own checks, the hand-off
views, and the CI flow.

RTL freeze: the base revision's RTL is frozen as it stands at commit 75f0106, and the outline
is fixed from its netlist (doc/spec.rst, RTL freeze and Floorplan). An RTL change from here
on names its reason (a report, a row of the plan review or a failing test) in its commit.

Open (`signoff/pending`): the mutant score, 25 of 30 against 26. The five survivors (0, 1, 7,
26 and 27) are not seen at any port within the specification, for the reasons the pending
row gives, but no proof sets them aside. Known weaknesses of the own checks are listed in runs/first-pass.rst.
