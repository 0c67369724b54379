Plan review
===========

The plan was reviewed before design work by readers who had only the requirements and
the plan, working concrete cases through it. A second reading added R17 to R21, and
the testbench found R22, which changed the merge engine's split stream. Each row gives
the failing case, its severity, the fix now in the specification, and the test or run
that covers it. A cover marked "not yet run" has no result so far.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - 44% read as cells over the core left free by the macros gave a 3,040 x 870 um
       core, and the band then reads about 57% (base) and 61% (drop) against the 48%
       bound.
     - serious
     - Sign-off's utilization (cells, taps and macros over the core) is used. The
       synthesized base netlist plus the macros fill 44% of the core.
     - The floorplan script prints utilization at synthesis and at every layout; the
       floorplan check holds it.
   * - R2
     - Rotated macros in the small core left 25 um gaps holding 81 tracks against 68 to
       101 signals.
     - serious
     - Channel widths come from each channel's signal count and cells, at least 60 um.
     - Trial placement reports congestion per channel.
   * - R3
     - The lane band over the small macros held 58% before scan, and the cut beside the
       seek-curve registers needed 1,106 wires against about 1,025 tracks.
     - serious
     - The band is about 640 um tall in the larger core; the curve registers sit in the
       middle of the lanes, with a copy per lane pair if the cut needs more than half
       the tracks.
     - Trial placement congestion map and a track count at the curve cut.
   * - R4
     - A merge loop that sees only a registered seg_ready sends a segment twice, halves
       the rate or loses one when ready falls.
     - serious
     - seg_ready drives only the port register's load enable and the FIFO read pointer;
       the loop sees the registered free count.
     - Bench runs with random seg_ready; the workload's track_segment_rate with ready
       high.
   * - R5
     - With four-entry prefetch FIFOs and a five-cycle slot turnaround, a track cut at
       every split point runs at 0.8 segments per cycle.
     - serious
     - Six-entry split and slip FIFOs.
     - The workload has a track whose every segment ends at a split point.
   * - R6
     - 400 wedges, head at wedge 100: A (target 130, seek 60) ranks 90 but costs 430; B
       (target 300, seek 20) costs 200. The plan picked A.
     - serious
     - The wait is (target - current - seek) mod WEDGES, reduced over several
       revolutions, added to the seek.
     - Bench ranking run with this case and a seek over one revolution.
   * - R7
     - With 8 lanes a queue-change rank in flight delays the servo rank to 15 edges
       against 13, and a rank in flight can choose a taken tag.
     - serious
     - A servo word restarts the passes, a queue change sets a pending flag, passes carry
       a rank number, the choice is withdrawn on every take and taken tags are masked.
     - Bench ranking run with takes and inserts around servo words; rerank_cycles in the
       workload.
   * - R8
     - Count 8 from sector 100 with 103 slipped sends 100-102 and 104-107, losing a
       block.
     - serious
     - The extent end is a remaining-block count, so a slip moves the end.
     - Bench segment run, compared with the model.
   * - R9
     - A ranking stamp shows which servo word ranked a command, not when.
     - serious
     - The specification fixes the take-to-segment time, the bench ends commands at
       every offset after servo words, and RANK_TIME is checked against it.
     - FIGURE rerank_cycles in the workload run.
   * - R10
     - Toggle handshakes replay or invent accesses when one domain alone is reset.
     - serious
     - Four-phase level handshake, idle at reset; each side's handshake flops cleared by
       the other domain's synchronized reset; no reg_ack during a core reset; ABORT for
       a cut access.
     - Bench reset runs: each reset alone and both, in every cycle of a transfer.
   * - R11
     - A slip inserted while a command is queued shifts that command by one sector onto a
       neighbour's block.
     - serious
     - Table writes are served only while halted and empty; HALT is the reset state.
     - Bench tables run: a write with a command queued is refused and the command's
       segments match the old tables.
   * - R12
     - A slip at the last sector of a track, or an extent end on a split point, leaves a
       zero-length cut.
     - minor
     - Every boundary equal to the cut point is consumed in the same cycle.
     - Bench segment run; every segment is checked for length above zero.
   * - R13
     - Slips at 1000 and 1001 map block 1000 to 1001, itself slipped.
     - minor
     - The largest run i with start - before not above the block.
     - Bench segment run and the model's own check.
   * - R14
     - LANES chosen for the nearest count could add lanes only for size.
     - minor
     - No change: every lane shortens a re-rank, and 4 to 12 lanes are allowed.
     - The synthesis record gives the count for each LANES value tried.
   * - R15
     - With every met5 strap a supply pin the grid shows under 1% and the pitch is never
       tested.
     - minor
     - Sign-off's sources are the met5 strap ends on the west and east edges.
     - The sign-off ir check (not yet run).
   * - R16
     - Equal 10 um margins around a 3.5:1 core give a 3.44:1 die.
     - minor
     - The die is 3.5:1, with east and west margins 3.5 times the north and south ones.
     - The floorplan check holds the die's ratio.
   * - R17
     - Tracks of 100 sectors, a command at sector 90 for 20 blocks with 95 slipped: one
       extent per track loses or repeats a sector at the track end.
     - serious
     - An extent runs over consecutive tracks of its band and carries the remaining
       count past each track end; a new extent starts only at a band end.
     - Bench segment run with this case.
   * - R18
     - A take during a rank drops the second-best command (tag 1 at 20) for a far worse
       one (tag 31, about 4,000), or leaves no choice.
     - serious
     - Two minima run through the tree, one excluding the offered tag; a take during
       the rank publishes the second.
     - Bench ranking run with this case, the next best at tag 2.
   * - R19
     - The other domain's asynchronous reset clears a handshake flop just before a core
       edge, so a register write lands partly.
     - serious
     - The other domain's reset is synchronized on both edges and used as a synchronous
       clear; held address and data flops have no reset.
     - Bench reset runs sweep the reset over every cycle of a write; the crossing check.
   * - R20
     - A core reset during a write before reg_ack leaves reg_req high, and the cleared
       port replays the write.
     - serious
     - A reg-domain flop, not cleared by the core reset, marks the request as started;
       after the core reset it is acknowledged once with ABORT.
     - Bench reset runs.
   * - R21
     - A slip at 15 and a split at 16 from position 10 cost an empty cycle; n adjacent
       slips cost n - 1 cycles.
     - serious
     - Slips are stored as runs, and a split point inside a run or right after it is
       consumed with the run.
     - Bench segment run checks no lost cycle for this case; the workload rate.
   * - R22
     - Split points 1 to 16 on a 40-sector track with sector 2 slipped: the cut at the
       run consumes two split entries, the six-entry split FIFO refills one a cycle, and
       the port loses a cycle at every such run.
     - serious
     - The zone's split points are held in registers, loaded once per extent, so a cut
       consumes them without waiting for a stream.
     - Bench segment run with this case; the workload rate.
