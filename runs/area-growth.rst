Area growth of the base
=======================

The base's third full pass (S3, clean clone of 79ceeb5) reads 44.00% by the utilization measure
on its synthesized netlist and 47.58% on its routed layout. The 3.57 points are 112,608 um2 of
cells that the flow added or enlarged (345,758 um2 of synthesized cells became 458,366 um2, 1.33
times) and 46,705 um2 of taps, which the measure counts from the floorplan on. The final drop adds
about 8% of the base's synthesized logic and must read 48% or less in the same core. At the
base's ratio its extra 27,700 um2 of synthesized cells would become about 36,700 um2 (0.82
points), and the drop would read about 48.4% (estimate). About 0.40 points (17,700 um2) must
therefore come back from what the flow adds.

Method
------

``flow/area_breakdown.tcl`` reads the database that each stage writes (floorplan, scan, global,
placed, cts, groute, routed, repaired and final), one after the other, and compares each with the
one before, instance by instance.

- An added cell is assigned by the name that its step gives it (``clkbuf_``, ``input``,
  ``output``, ``hold``, ``load_slew``, ``max_cap``, ``max_length``, ``rebuffer``, ``wire``,
  ``ANTENNA_``, ``antbuf``, ``antload``, ``antenna_buffer``, ``scan_out_gate_``) or by its master
  (tie cells). A buffer whose tree leads back to the scan_en port is counted with the scan
  enable tree, whichever step made it.
- A removed cell, and a cell that keeps its name but changes its master, go to the step that
  owns the stage (scan swap, global placement, slew repair or setup repair).
- The floorplan's cells must equal the synthesized netlist (34,502 cells, 345,758 um2), the items
  must add up to the growth, the taps must not change, and a remainder above 0.5% of the growth
  fails the query. With the global-route and routed databases given in the wrong order, the
  query fails on a remainder of -6,467 um2 (``make area-breakdown-bad``).
- Cells that setup repair left larger are binned by the setup slack at their output on the final
  database, with the flow's own extraction.

The clock-tree and global-route stages each run slew repair, setup repair and hold repair, so a
comparison of stage databases cannot tell their resizing apart. We replayed those two stages and
detailed routing from S3's placed database, with copies of the stage scripts that also write a
database after each repair command. Each replay wrote a DEF with the same SHA-256 as S3's
(cts.def, groute.def and routed.def), so the finer chain is S3 itself, and the same query on it
splits the stages by command. The table gives both columns, and the points are those of the
split by command.

Items
-----

Points are of the core (4,459,302 um2).

.. list-table::
   :header-rows: 1

   * - Item
     - By stage (um2)
     - By command (um2)
     - Points
     - Evidence
     - What a setting could recover
   * - Scan flip-flops, less the flops they replaced
     - 43,324
     - 43,324
     - 0.972
     - 6,924 flops swapped, 6.26 um2 more for each plain flop (5,460 sdfxtp_1)
     - Nothing. Full scan is required and every flop takes its twin of the same drive.
   * - Scan enable tree
     - 2,756
     - 2,756
     - 0.062
     - Buffers and inverters whose tree starts at scan_en, 1,929 um2 of them kept by global
       placement
     - Nothing tried. The enable reaches 6,924 flops along the strip.
   * - Scan-end AND gates, less the buffers they replaced
     - 30
     - 30
     - 0.001
     - 8 and2_2 in, 8 buf_1 out
     - Nothing.
   * - Clock tree
     - 18,670
     - 18,670
     - 0.419
     - 1,019 buffers (522 clkbuf_16, 300 clkbuf_8, 197 clkbuf_4), 746 leaf buffers for 6,843
       sinks
     - Nothing found. A tree of clkbuf_4 and clkbuf_8 alone made the layout 14,605 um2 larger.
   * - Port buffers
     - 2,012
     - 2,012
     - 0.045
     - 268 buf_4, one on every switching port
     - About 670 um2 with buf_2 (estimate, not run), against the port budgets and the port
       skew (0.121 of 0.5 ns).
   * - Global placement, buffers kept less synthesized buffers taken out
     - 10,270
     - 10,270
     - 0.230
     - 2,098 buffers besides those of the enable tree, 1,464 of them behind registers and 158
       behind memories, and 129 synthesized inverters taken out
     - Nothing. Without them later repair put back the same area and overflow doubled.
   * - Global placement, cells sized
     - 1,349
     - 1,349
     - 0.030
     - 2,421 cells of another size
     - As above.
   * - Slew, load and fanout repair, buffers
     - 5,929
     - 6,804
     - 0.153
     - 1,224 buffers at the clock-tree stage for 1,541 slew and 1,461 load misses at a 20% margin
     - Not isolated. A 10% margin made the layout 3,478 um2 larger, because setup repair then
       took another course.
   * - Slew, load and fanout repair, cells sized
     - 60
     - -917
     - -0.021
     - 678 cells sized at the clock-tree stage, with a net loss of area
     - As above.
   * - Wire-length repeaters
     - 1,285
     - 1,542
     - 0.035
     - 247 repeaters for the 1,000 um limit on unbuffered wire
     - Not tried. The limit cured a 1.75 ns slew on a 2.2 mm wire.
   * - Setup repair, buffers inserted less buffers taken out
     - 3,616
     - 1,968
     - 0.044
     - 877 inserted, 509 taken out
     - See the next row.
   * - Setup repair, cells sized up
     - 14,879
     - 15,450
     - 0.346
     - 9,423 cells sized at the clock-tree stage, 2,363 at the global-route stage with no path
       failing
     - 5,340 um2 (0.12 points) without setup repair on global routes, where no path failed
       (measured). The flow's setup slack after routing fell from 0.562 to 0.279 ns.
   * - Setup repair, cells sized down
     - -2,378
     - -1,520
     - -0.034
     - 1,635 and 96 cells sized down
     -
   * - Hold buffers
     - 9,751
     - 9,751
     - 0.219
     - 146, 571 and 1,584 buffers at the clock-tree, global-route and routed stages
     - 9,195 um2 (0.21 points) with a 0.05 ns hold margin in place of 0.10 ns (measured). The
       flow's hold slack after routing fell from 0.128 to 0.083 ns.
   * - Buffers on reset and memory input nets
     - 94
     - 159
     - 0.004
     - 36 buffers against coupling on nets into set, reset and memory pins
     - Nothing.
   * - Antenna diodes, repeaters and buffers
     - 830
     - 830
     - 0.019
     - 27 diodes, 96 repeaters and load gates from routing, 9 buf_8 before long met4 wires
     - Nothing. The antenna check needs them.
   * - Tie cells added
     - 131
     - 131
     - 0.003
     - 35 conb_1 copies beside the memories, where one tie cell held too many pins
     - Nothing.
   * - Remainder
     - 0
     - 0
     - 0.000
     -
     -
   * - Growth over the netlist
     - 112,608
     - 112,608
     - 2.525
     -
     -
   * - Taps
     - 46,705
     - 46,705
     - 1.047
     - 37,328 taps at a 14 um distance, from the floorplan on
     - About 3,100 um2 (0.07 points) at 15 um (estimate, not run). Sign-off's tap check reads
       13.8 um against 15 today, so that leaves no margin.
   * - Fill
     - 0
     - 0
     - 0.000
     - 305,180 fill cells, 2,259,896 um2
     - The measure leaves fill out.

The growth by command, from the replay::

    stage          step       cells_um2  delta_um2   points
    scan           scan          389082      43324    0.972
    global         placement     402630      13548    0.304
    placed         design        403321        691    0.015
    cts_ports      design        405332       2012    0.045
    cts_tree       design        423982      18649    0.418
    cts_design     design        430802       6820    0.153
    cts_setup      setup         442139      11337    0.254
    cts            hold          443143       1003    0.023
    groute_design  design        443378        235    0.005
    groute_setup   setup         448720       5343    0.120
    groute_hold    hold          451034       2313    0.052
    groute         antenna       451464        430    0.010
    route_detail   antenna       451728        264    0.006
    routed         design        458231       6502    0.146
    repaired       antenna       458366        135    0.003

Largest causes
--------------

Scan replacement is the largest single item and has no lever. Each of the 6,924 flops becomes its
scan twin of the same drive, 6.26 um2 larger for the common ones. The enable tree adds another
0.06 points.

The clock tree takes 0.42 points. It reaches 6,843 sinks through 1,019 buffers, and its leaf
buffers drive few sinks each (``Fanout distribution ... 1:27, 2:25, 3:38, 4:64``, nine sinks on
average). A tree built from clkbuf_4 and clkbuf_8 alone was larger, not smaller, and needed twice
the hold buffers. We found no setting that shrinks it.

Setup repair adds 0.36 points, and most of it is sizing on paths that now have slack to spare.
At the clock-tree stage the repair started from a WNS of -2.08 ns at 423 endpoints and resized
9,423 cells. At the global-route stage it found no failing path and still resized 2,363 cells
(5,339 um2)::

    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0051] Resized 2363 instances: 2267 up, 0 up match, 96 down, 0 VT

On the final database, 13,186 um2 of the 14,285 um2 that setup repair added by sizing sits on
cells with 1 ns or more of setup slack at their output::

    cells left larger by setup repair, by setup slack at their output (wns 0.561 ns)
    slack_ns      cells upsize_um2  points
    below 0           0        0.0   0.000
    from 0.0        304     1098.6   0.025
    from 1.0       2676     6392.4   0.143
    from 2.0       1063     3333.2   0.075
    from 4.0       1239     3460.8   0.078

This is an upper bound on what sizing back could recover, since a smaller cell slows its path and
may break the slew or load limit that it was sized for.

Hold repair adds 0.22 points. Two thirds of it (1,584 buffers, 6,212 um2) came from the repair on
extracted wires after detailed routing, which padded 1,740 endpoints that already met the 0.10 ns
margin (the flow's hold slack was 0.110 ns before and 0.128 ns after). With a 0.05 ns margin that
padding did not happen at all and the clock-tree stage needed 80 buffers in place of 146.

Global placement kept 2,472 buffers and sized 2,421 cells (0.30 points with its share of the
enable tree). Placing with ``-keep_resize_below_overflow 0`` moved the same area into the later
repairs (26 um2 more in the end) and raised the global-route overflow from 202 to 428 tracks.

Settings tried
--------------

Each run replayed the flow from S3's placed database (the placement run from its scan database)
to the routed database, with one change, on four threads. Figures are the flow's own, with
nominal extraction, and the routed layout has no antenna buffers yet. The unchanged replay gives
S3's clock-tree, global-route and routed DEF files exactly. Every run routed with no violations.

.. list-table::
   :header-rows: 1

   * - Change
     - Routed cells (um2)
     - Change (um2)
     - Points
     - Setup slack (ns)
     - Hold slack (ns)
     - Overflow (tracks)
   * - none (S3)
     - 458,231
     - 0
     - 0
     - 0.562
     - 0.128
     - 202
   * - hold margin 0.05 ns
     - 449,036
     - -9,195
     - -0.206
     - 0.561
     - 0.083
     - 247
   * - no setup repair on global routes
     - 452,891
     - -5,340
     - -0.120
     - 0.279
     - 0.136
     - 221
   * - both of the above
     - 446,029
     - -12,202
     - -0.274
     - 0.276
     - 0.086
     - 277
   * - ``repair_timing -recover_power 100`` after each setup repair
     - 450,643
     - -7,588
     - -0.170
     - 0.092
     - 0.109
     - 244
   * - hold margin 0.05 ns, no setup repair on global routes, recovery after the clock-tree
       stage's setup repair
     - 444,540
     - -13,691
     - -0.307
     - 0.025
     - 0.120
     - 261
   * - slew and load margin 10%
     - 461,709
     - +3,478
     - +0.078
     - 0.914
     - 0.122
     - 255
   * - clock tree of clkbuf_4 and clkbuf_8
     - 472,836
     - +14,605
     - +0.328
     - 0.578
     - 0.114
     - 619
   * - ``global_placement -keep_resize_below_overflow 0``
     - 458,257
     - +26
     - +0.001
     - 0.652
     - 0.107
     - 428

In S3 the flow's figures after routing (0.561 ns setup, 0.128 ns hold) were within 0.07 ns of
sign-off's (0.489 ns and 0.125 ns). If that holds, the pair of a 0.05 ns hold margin and no setup
repair on global routes would sign off near 0.2 ns of setup and 0.08 ns of hold slack (estimate),
and the runs with power recovery would leave almost no setup margin. One more run added to the
pair a setup repair at the clock-tree stage limited to failing paths. That repair changed nothing,
left the stage 2.08 ns short and relied on the repair after routing (438,260 um2, flow setup slack
0.097 ns), so we did not count it.

The best measured pair recovers 0.27 points, about two thirds of the 0.40 that the drop needs at
the base's ratio. The rest would have to come from sizing back cells with large slack, which no
run here measured without eating the setup margin. Note that a changed setting moves setup
repair onto another course, so each figure above carries a spread of a few thousand um2.

What was run
------------

- The query, on S3's databases and synthesized netlist, in the layout tool with the clock-tree
  stage's environment (``make area-breakdown``). It passed all its checks with a remainder of
  0 um2, in 7 to 9 seconds.
- The same query with the global-route and routed databases exchanged (``make
  area-breakdown-bad``), which failed as it must::

      FAIL remainder -6467 um2 is over 0.5% of the growth
      AREA FAIL

- The replay of the clock-tree, global-route and routing stages with a database after each
  repair command, and the query on that chain with ``STAGES`` listing the 17 databases.
- The ten replays of the settings, nine in the table and the one limited to failing paths, each
  followed by the query.

Not measured
------------

- None of the changed layouts went through sign-off, the antenna check or the antenna buffers, so
  their slack figures are the flow's nominal ones and their utilization lacks about 135 um2.
- The drop's own growth. Its extra logic sits in the lanes, where setup repair does most of its
  sizing, so its ratio may be above the base's 1.33.
- Sizing back cells with slack, apart from the power recovery runs, and a 15 um tap distance.
- Repeatability: each replay was run once. The unchanged replay matched S3 exactly on four
  threads against S3's eight.
- Names decide most of the assignment. A cell that a later step removes and adds again under the
  same name counts as resized, and sizing of a cell that another step added is counted with the
  step that sized it.

Release 1.1
-----------

Release 1.1 puts spare clusters in both revisions, and the drop must keep 0.10 points of room
under 48% with them. The drop's growth had not been measured, so the first step was the same
query on the stage databases of release 1.0 rebuilt (B0, commit 794b7d7, drop at 47.97%). Its
growth over the netlist was 117,598 um2 (2.64 points, 1.328 times), a little above the
base's ratio. The largest items were the scan flops (0.995 points), the clock tree (0.494),
placement buffers (0.275), setup sizing up (0.273) and slew and load buffers (0.237). Of the
drop's setup sizing, 9,570 um2 sat on cells with 1 ns or more of slack at their output::

    slack_ns      cells upsize_um2  points
    from 0.0        224      495.5   0.011
    from 1.0       1364     3440.8   0.077
    from 2.0        801     2498.6   0.056
    from 4.0       1459     3631.0   0.081

The levers taken were sizing back at a 1 ns margin after the setup repairs of the clock-tree
and global-route stages, and buf_2 port buffers (Release 1.1, S7). The register file's
spread and the reset tree were left (specification, Area plan). The table compares B0 with
the release run R3 (commit 026b3c9), both by this query.

.. list-table::
   :header-rows: 1

   * - Item (um2)
     - Base B0
     - Base R3
     - Drop B0
     - Drop R3
   * - Setup repair, cells sized up
     - 7,236
     - 3,377
     - 12,183
     - 6,209
   * - Setup repair, cells sized down
     - -2,618
     - -3,203
     - -5,005
     - -3,785
   * - Port buffers
     - 2,012
     - 1,341
     - 2,035
     - 1,356
   * - Hold buffers
     - 3,353
     - 6,784
     - 4,488
     - 2,372
   * - Clock tree
     - 19,231
     - 18,132
     - 22,037
     - 22,353
   * - Spare clusters
     - 0
     - 4,730
     - 0
     - 5,180
   * - Growth over the netlist
     - 101,402
     - 105,456
     - 117,598
     - 114,749
   * - Utilization
     - 47.32%
     - 47.42%
     - 47.97%
     - 47.90%

In R3 sizing back took 6,953 and 3,680 um2 back in the base and 7,366 and 3,316 um2 in the
drop, at the clock-tree and global-route stages. The cells that setup repair still leaves
larger with 1 ns or more of slack now hold 2,323 um2 in the base and 3,667 um2 in the drop,
since a cell is sized back only where every pin keeps the margin. Without its spares the
drop would read 47.79%, 0.18 points under B0. With them sign-off reads 47.904%, which leaves
0.096 points, about 180 um2 short of the 0.10 points that the next change was to have. The base's hold buffers
doubled in R3 (1,590 against 809 cells), 4,633 um2 of them at the global-route stage, so
part of the sizing that it gave back came back as hold padding. Repair courses move a few thousand um2 between
items from run to run, so each figure carries that spread.

The decap counts nothing in the measure. R3 placed 187,681 decap cells in the base
(2,226,903 um2) and 186,107 in the drop (2,201,984 um2).
