# Pertuis-TSG

Pertuis-TSG is the transfer segmenter of a nearline disk controller. It takes up to 32
tagged commands from the host protocol engine, translates each through the slip list
and the zone table into cylinder, head and sector extents, ranks the queued commands by
access time (seek from a 16-point curve plus the rotational wait) on every servo wedge,
and cuts the chosen command into track segments for the disk formatter, one segment per
cycle within a track. It is built for sky130hd at 75 MHz with seven SRAM macros and six
evaluator lanes.

![Routed layout](runs/routed.png)

The block is **not signed off**. It has been taken to a routed, filled GDS. A whole
sign-off run of an earlier routed layout (R9) passed 26 checks and failed antenna, drc
and record; the final layout (R11) carries the fixes, and its antenna, timing, routing,
drc and lvs checks pass. The RTL figures come from commit 75f0106 (the RTL has not
changed since), the routed ones from the flow of commit 4a6a58a.

## Targets

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup | 13.333 ns at ss, 1.60 V, 100 C | WNS +1.039 ns after routing, all modes and corners | runs/routing.rst, R11 |
| Hold | 50 ps uncertainty | WNS +0.120 ns | runs/routing.rst, R11 |
| Register port clock | 40 ns, asynchronous | met in every mode and corner | runs/routing.rst, R11 |
| Cells | about 36,000 | 34,509 at six lanes | runs/trial-synthesis.rst |
| Utilization | 44% for the synthesized base and macros | 44.0% by construction, 47.6% routed | runs/routing.rst, R11 |
| Static IR drop | 3% per rail | 2.71% VPWR, 2.52% VGND (estimate: typical SRAM view) | runs/routing.rst, R9 |
| Layers | signals met1 to met4, grid met4 and met5 | as specified, routing check passes | runs/routing.rst, R11 |
| DRC and LVS | clean | clean | runs/routing.rst, R11 |
| Segments within a track | 1 per cycle | 1.0000 over 2,827 segments | bench, +test=workload |
| Re-rank after a servo word | 9 + passes = 15 cycles | 14 cycles, RANK_TIME agrees | bench, +test=workload |
| Lanes | 4 to 12 | 6 (six passes) | bench, CAPABILITY |
| Mutants | 26 of 30, 14 of 20 in control | 24 of 30, 18 of 20 | signoff/pending |

## Building

`make ci` is the test command. It runs the bench through the sign-off command
(`signoff run signoff/tsg.toml --only lock,design,bench`), then synthesis, the
floorplan, scan and placement with the project's placement and floorplan checks,
equivalence of the placed netlist with the RTL, and the early sign-off of the placed
layout.

The project needs the installed `signoff` command, which is its sign-off, and the tools
named in [tools/README.rst](tools/README.rst), which also says which tool runs each step.
The kits are sky130A's sky130_fd_sc_hd cells and sky130_sram_macros under `$PDK_ROOT`.
`build/` holds every generated file and can be removed at any time.

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/, model/ | the testbench and the reference model |
| constraints/ | one SDC for each mode (func, shift) |
| flow/ | floorplan, grid, scan and placement stages and their checks |
| tools/ | the synthesis script and the tool commands |
| signoff/ | sign-off configuration and the specification's locked limits |
| doc/ | specification, interface and plan review |
| runs/ | run table and run records |

## Status

Closed: the specification, the full RTL at six lanes, the testbench (nine runs, all
passing, with 90% line and branch coverage), placement, the clock tree, routing and the
GDS, and the CI flow. `make signoff-full` runs the whole sign-off on the routed layout.

Open (`signoff/pending`): the mutant score (24 of 30 against 26), and the recorded
figures, since no whole sign-off run has been made on the final layout yet. The RTL is
not yet frozen, so the outline stays provisional. `make` rebuilds every stage from
synthesis to GDS, but there is no single `make signoff` target that also runs the
project's own scan, four-state, skew and utilization scripts.
