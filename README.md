# Pertuis-TSG

Pertuis-TSG is the transfer segmenter of a nearline disk controller. It takes up to 32
tagged commands from the host protocol engine, translates each through the slip list
and the zone table into cylinder, head and sector extents, ranks the queued commands by
access time (seek from a 16-point curve plus the rotational wait) on every servo wedge,
and cuts the chosen command into track segments for the disk formatter, one segment per
cycle within a track. It is built for sky130hd at 75 MHz with seven SRAM macros and six
evaluator lanes.

![Placed layout](runs/placed.png)

The block is **not signed off**. It has been synthesized and placed, but the clock tree,
routing and the sign-off run of the layout are still open. The figures below come from
commit 75f0106.

## Targets

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 13.333 ns at ss, 1.60 V, 100 C | setup WNS +0.320 ns after placement, ideal clocks | runs/trial-placement.rst |
| Register port clock | 40 ns, asynchronous | setup WNS +22.0 ns after placement | runs/trial-placement.rst |
| Cells | about 36,000 | 34,509 at six lanes | runs/trial-synthesis.rst |
| Utilization | 44% for the synthesized base and macros | 44.0% by construction, 46.3% placed | runs/trial-placement.rst |
| Segments within a track | 1 per cycle | 1.0000 over 2,827 segments | bench, +test=workload |
| Re-rank after a servo word | 9 + passes = 15 cycles | 14 cycles, RANK_TIME agrees | bench, +test=workload |
| Lanes | 4 to 12 | 6 (six passes) | bench, CAPABILITY |
| Hold, clock tree, routing, IR drop, DRC, LVS | sign-off | not yet run | |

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

Closed: the specification, the full RTL at six lanes, the testbench (eight runs, all
passing), trial synthesis and placement within the timing target, and the CI flow.

Open: the clock tree, routing, GDS and the whole sign-off run, coverage, and the RTL
freeze. Sign-off misses are listed in `signoff/pending` once the layout is run.
