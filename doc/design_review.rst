Plan review
===========

The plan was reviewed before design work by readers who had only the requirements and
the plan, working concrete cases through it. A second reading added R17 to R21, and
the testbench found R22, which changed the merge engine's split stream. The final drop's
plan got the same review, and its rows are R23 to R31. The plan for spare cells, decap and
the recovered area of release 1.1 was read by one fresh reader against the requirements and
against a later change made in metal alone, and its rows are R32 to R41 (R41 came from the
implant listing of the first layout with decap). Revision 2's specification and its plan as a
metal-only change were read by one fresh reader against the request and the requirements,
and its rows are R42 to R48. The testbench written from that specification found R49 to R51.
The plan of the 80 MHz speed grade was read by one fresh reader, and its rows are R52 to
R57. The speed grade's bench runs found R58 in the bench's reset sweep. The power plan of
release 1.4 and its flow change were read by two fresh readers, and their rows are R59 to R69.
Each row gives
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
   * - R23
     - AGE_LIMIT 1, A far and N1, N2 near: the take of N1 ages A and N2, the take of N2
       ages N3, and so on. Aged commands are ordered by access time, so A can be passed
       over without limit, and a model of 5,000 takes never took A at limits 1, 2, 4, 8
       and 15. The interface's introduction also ranked an aged command ahead of all
       others, against Order of a rank.
     - serious
     - No count falls while any queued command is aged, so an aged command is taken
       within 31 takes of others. The interface bounds the takes of others from transfer
       to take at AGE_LIMIT + 62, plus one per take in a servo rank, and its introduction
       ranks aged commands ahead of those that are not.
     - +test=aging (several aged, the bound); drop bench, not yet run.
   * - R24
     - The count started at the join, so the aging outcome depended on a join edge that
       no port shows and the interface does not bound. A slow translation changed which
       takes counted.
     - serious
     - The count follows the tag's use (tags_in_use). It is held at AGE_LIMIT while the
       tag is free and lowered after each take of another command. A take at T counts for a
       command transferred at X exactly when X < T, which the ports show by the first
       segment at T + 25. The taken command is not counted by its own take, and a freed
       tag reloads its count.
     - +test=aging (forcing at the limit, limit 0, resets mid-count); drop bench, not yet
       run.
   * - R25
     - The argument that the stage-5 reads of wedge, head and direction are exact did not
       say what it rests on. An entry rewritten between the L1 read and stage 5 would mix
       two targets.
     - minor
     - The specification rests it on the base's candidate rule (candidate =
       lane_cost_valid & lane_present & pass_live in tsg_order), and no entry can be
       taken, freed and rewritten between the two reads.
     - +test=penalties (head change, write, both); +test=ranking and +test=random for the
       base rule; drop bench, not yet run.
   * - R26
     - The count's clock-gate enable listed only the pass-over, so the load edge was
       gated off and a count kept the previous command's value.
     - minor
     - The stage table gives the whole enable, NOT tags_in_use[t] OR (passed_over AND
       tags_in_use[t] AND taken tag not t AND count not 0 AND NOT aged_any).
     - +test=aging (forcing at the limit, resets mid-count); drop bench, not yet run.
   * - R27
     - A servo word at T - 1 before a take at T puts the take's own rank at T + 13 to
       T + 27, so "the take's rank ends by T + 21" was false.
     - minor
     - The interface now says that a choice which saw every count changed by the take is
       offered by T + 9 + 2P unless a servo word discards the rank that would offer it.
     - +test=aging (a take during a rank); drop bench, not yet run.
   * - R28
     - AGE_LIMIT runs from tsg_regs at the east end to the 32 counts and every lane's aged
       bit at the west, and the stage table had no row for it.
     - minor
     - A register of AGE_LIMIT not 0 (aging on) sits beside the target table. The stage
       table lists AGE_LIMIT to the count loads and AGE_LIMIT to that register, each a
       full cycle with no exception.
     - The drop's sign-off timing (not yet run).
   * - R29
     - The features-off list claimed equality at every port, but the scan chains differ
       in length, and after a join into an idle engine the take and the first segment
       also come one edge later, not only after servo words.
     - minor
     - The list now covers functional operation, every rank, the later take and segments,
       and outcomes that revision 0 leaves free.
     - +test=workload, +test=ranking and +test=random with the features off, allowing the
       listed differences; drop bench, not yet run.
   * - R30
     - The penalty-stage line, 22 - 45 flops per lane over six lanes, is -2,760 um2 at
       20 um2 a flop, not -1,800, and the pass-over counts come to about 6,200 um2, not
       4,800.
     - minor
     - The table is recomputed with the freeze, the tags_in_use wiring and the aging-on
       register, 11,800 um2, and at the flow's present growth of 1.290 the drop should
       read about 47.64% routed (estimate).
     - The drop's synthesis and routed layout (not yet run).
   * - R31
     - The plan left open where a pending queue-change rank starts when a servo word
       discards the running rank.
     - minor
     - The servo word's rank takes over every queue change at an edge up to S, and a
       change at S + 1 or later starts a rank when the servo rank ends, in both
       revisions.
     - +test=ranking and +test=random; +test=aging (a take during a rank); drop bench,
       not yet run.
   * - R32
     - A 300 um leg is 57 fF of wire. The x1 AND-OR, OR-AND and XOR spares have a
       maximum capacitance of 45 to 48 fF and reach 1.9 to 2.0 ns transitions there, and a
       fix at the full reach costs about 1.35 ns at ss from an inv_1 driver, not the 0.9 ns
       first stated.
     - serious
     - The AND-OR, OR-AND and XOR spares are x2 cells and the multiplexer a mux2_2, so
       every spare drives a full leg within 80% of its limit. The specification states
       the cost per case: 1.35 ns at the full reach, 0.95 ns with 200 um legs, and a first
       leg under about 160 um from the third of the drivers that cannot take 62 fF.
     - The spare check holds every cluster's cells to the settings. No trial metal-only
       change was run.
   * - R33
     - With the spare flop's reset tied off, a fix that needs a reset moves RESET_B to
       the nearest core reset net. The core's reset flops lie between x 1,200 and 2,800 um,
       and 23 of the 50 spare flops were more than 300 um from any net of that tree (up to
       1,303 um).
     - serious
     - Each spare flop's RESET_B is on the core reset tree, on the net of the nearest core
       flop's reset. A fix that needs no reset moves it to the cluster tie's HI output.
     - The spare check traces every spare RESET_B to the root of the core reset.
   * - R34
     - A fix that needs two flops or two multiplexers takes the second from the next
       cluster, but 29% of the base's cells and 32% of the drop's had only one cluster in
       reach.
     - minor
     - The specification gives the coverage, and such a fix takes its second cell from
       beyond the reach.
     - The spare check prints the cells with only one cluster in reach.
   * - R35
     - Every spare flop is on core_clk, so a new register among the 95 reg_clk flops of
       tsg_regport has no spare of its clock, and moving one into chain 7 breaks the chain
       order file.
     - minor
     - Declared outside the plan; the spare gates still serve reg_clk logic.
     - None.
   * - R36
     - Sites were kept for tie cells and placement buffers alone. Eight base and five
       drop clusters served no logic cell within 300 um, and the spare flops' own clock
       leaves and scan link buffers (about 0.01 points) were not in the area plan.
     - minor
     - A site is kept only where a logic cell of the synthesized netlist lies within the
       reach. The leaves and link buffers are counted with the clock tree and repair items
       of the area breakdown.
     - The cluster counts of run R2; make area-breakdown.
   * - R37
     - The area plan cited the drop's growth and a scratch run that had no run record,
       and counted 271 port buffers for both revisions (the base has 268).
     - minor
     - The drop's breakdown and the release's figures are recorded under Area growth.
     - runs/area-growth.rst.
   * - R38
     - The spare check's detour over the memories ran straight up through a memory for an
       end in the south channel beneath it (881 um read against about 1,390 um).
     - minor
     - A detour first runs along to the nearer side of a memory that covers its end.
     - Worked by hand on three cases; no bad layout for it.
   * - R39
     - 174 of the drop's 6,064 congested gcells lie within 50 um of cluster spare_12.
     - minor
     - None; the layout routed clean. A change near it looks there first.
     - Global route of the change.
   * - R40
     - A cluster has no antenna diode, and a metal-only change cannot add one, so a long
       new leg into an x1 input (about 72 um of met2 into a mux2_1 select) can break the
       antenna rule.
     - minor
     - A new leg is protected by a layer change near the gate, and the change's antenna
       check decides.
     - Antenna check of the change.
   * - R41
     - Decap placed beside and2_0 breaks npc.2, as the other cells of its pairs do: the
       implant listing found 21 abutting pairs in the base and 36 in the drop.
     - serious
     - The free site beside each spaced cell takes a fill cell before decap goes in.
     - make npc-pairs finds no abutting pair; sign-off DRC.
   * - R42
     - The request sets AGED when a command that is aged is taken. With AGE_LIMIT 1 and six
       lanes, C joins at T - 10 and its pass reads it not aged after T - 3; X is taken at T,
       so C's count reaches 0 at T + 1; the rank publishes C at T + 4 as not aged; a servo
       word at T + 17 stops the rank that the take started; C is taken at T + 24 while
       aged, and AGED stays 0.
     - serious
     - None in the design. The letter needs the offered tag's count selected out of 32 at
       the take, which no spare set can build in metal. The specification defines AGED by
       the offering rank's reading, which tells whether the aging order decided the choice,
       the request's stated purpose, and lists this case. The definition is open for the
       customer's confirmation (README).
     - The interface notes' case row; the reference model allows the rank's either
       reading; equivalence of the change with revision 2's RTL in sign-off.
   * - R43
     - Under the rank's reading, the same traffic with C joining at T - 5 gives AGED 1, and
       the join edge is not seen at the ports, so a bench cannot predict the take's outcome.
     - minor
     - A case row allows either outcome for a command whose count reaches 0 while the
       offering rank runs, and the notes say that the join's edge matters for AGED.
     - The reference model's three-valued AGED.
   * - R44
     - The first STATUS read after a core reset that cut an access returns 0x13 (ABORT),
       not the 0x3 that the Revision 2 cases gave.
     - minor
     - The row gives AGED at 0, with 0x3 or 0x13.
     - The bench's reset runs with an access cut by the core reset.
   * - R45
     - "Revision 2 with aging off" claimed revision 1's behaviour at every port, but AGED
       set before AGE_LIMIT was written 0 stays, and in scan capture three spare flops now
       take functional inputs in place of constants.
     - minor
     - The claim holds with AGE_LIMIT at 0 since the last core reset and in functional
       operation; test patterns must be made again.
     - Text only.
   * - R46
     - The legs table left out four legs (publish_seen to the multiplexer, bit 17's former
       input to the AND-OR-invert, bit 6's two inputs and its output) and the cost of each
       tap on the paths it already serves.
     - minor
     - Every connection of the plan is listed with its routed net length and the setup and
       hold of its pins before and after, and every tapped net with the worst slack of its
       existing loads before and after.
     - The change's slack report (make REV=metal, reports/change_slack.txt) in run M2.
   * - R47
     - Bit 17's term passes through two added cells, which Liberty puts at 0.27 to 0.5 ns,
       so the 2.482 to 2.304 ns claimed for its input cannot be reached.
     - minor
     - None needed: the input's former net ran 225 um from a weak driver, and after the
       change that driver reaches the cluster over 25 um while an inv_2 drives the 162 um
       to the gate, so the two cells' delay is mostly paid back. Measured on the routed
       layout.
     - reports/change_slack.txt of run M2 (2.304 ns at ss).
   * - R48
     - Runs M1 and M2, which the plan cites, had no record.
     - minor
     - runs/revision-2.rst records them.
     - runs/revision-2.rst.
   * - R49
     - A take and a clearing write at one core edge leave AGED at 1, and a take and a read at
       one edge return the earlier value, but a STATUS access is performed at any of about
       18 core edges between reg_req and reg_ack, so no port sequence tells the same-edge
       outcome from the write or read falling one edge later.
     - minor
     - None in the specification, which fixes the outcome for the design. The bench allows
       either outcome inside an access's window and is exact outside it, so an RTL mutant
       that swapped the set's and the clear's priority could survive the bench.
     - Equivalence of the routed change with revision 2's RTL in sign-off; the bench's
       sweeps of takes from 2 edges before to 20 after the request.
   * - R50
     - A clearing write cut by a register-port reset is performed once or not at all, with
       no bound on the edge at which it may still be performed.
     - minor
     - None in the notes. The bench takes the write as done within 40 core cycles of the
       cut, which the register file's single-edge write and the handshake give.
     - The bench's 17 cut timings.
   * - R51
     - "The edge at which core_rst_n falls" is not defined for a fall between two core edges.
     - minor
     - The reset is asynchronous, so the fall wins over a take at the next edge.
     - The bench's falls 0.3 ns before, at and after the take's edge, and a cycle later.
   * - R52
     - At 12.5 ns the third step of the bench's reset sweep lowers core_rst_n at 40.0 ns, on
       a reg_clk edge, and raises reg_req 1 ns later. The port sees the core reset through
       two reg_clk flops and the request through one, so the request is started at the edge
       80 ns after the fall and then cut, and the read ends with ABORT where the bench
       demands a normal access. The resets run and its random-start copy fail on the RTL and
       on both netlists, and coverage and mutants are not measured, so tsg-fast cannot pass
       sign-off. The plan keeps the RTL because no RTL can give one outcome for a reset that
       meets a clock edge, but the edge that decides this request comes two reg_clk cycles
       after the fall.
     - serious
     - None in the RTL. The fix would add a reg_clk cycle to every register access, and the
       speed grade adds no latency at any port, so revision 2's RTL stays (specification,
       Speed grade, Function at 12.5 ns). The interface lets such a request end with ABORT,
       so the fault is the bench's, and R58 corrects the bench in release 1.3.1.
     - The bench's reset runs at 12.5 ns in F6 and the release run R7 (fail), and R58's
       runs.
   * - R53
     - The plan keeps 0.06 points of IR drop for the next change on F6's 2.94%. Sign-off's
       ir check of F4's finished layout, with the same grid and memory power and no curve
       fence, read 2.9986% on VPWR (53.97 mV against 54 mV) with 18.54 mW of logic power on
       the workload, against 17.42 mW in F6. At about 0.054 points per mW the bar lies near
       18.57 mW, and the 1.1 mW between the two layouts is mostly the clock tree (10.26
       against 9.23 mW) and the wires (781 against 678 pF at the typical corner). The plan
       names the fence for area alone, and the run record lists F4's IR as not run.
     - serious
     - The specification's IR budget is now the logic's power on the workload, with the bar
       near 18.6 mW, and names the curve fence as an IR measure as well as an area one. F4's
       reading is in the run record.
     - Sign-off's ir check of F4 (2.9986%), F6 (2.94%) and the release run R7.
   * - R54
     - The size-down step keeps every load of a smaller cell's nets within 1.2 ns, but it
       reads the wires before those nets are routed again and does not look at the loads of
       the cells they drive, whose input slew it worsens. On F1's routed database the ECO
       stage's first reading without the step (F1) was 24 pins at or over 80% of the slew
       and load limits, 54 slew violations and -0.384 ns of setup, and after the step (F3)
       62 pins, 71 slew violations and -0.395 ns. In F6 the repair that follows the step
       resized 69 cells and added 62 buffers.
     - minor
     - None in the step. The setup round that follows it extracts the new wires and repairs
       slew and load, and the specification now states what that repair added in F6 (69
       cells resized, 62 buffers). Sign-off's electrical check passed F6 and R7.
     - The ECO logs of F1, F3 and F6, and sign-off's electrical check of F6 and R7.
   * - R55
     - The plan sets the size-down margin of 0.40 ns against the 65 ps by which sign-off's
       extraction reads worse than the flow's, a figure from the drop at 75 MHz. In F6 the
       ECO stage's last timing on the maximum rules' wires gave u_regs.rdata[8] 0.370 ns of
       setup, and sign-off gave the same endpoint 0.228 ns, its worst, 142 ps worse after
       the antenna and finishing stages.
     - minor
     - The specification now gives both figures. The margins stand, since 0.40 and 0.30 ns
       leave 0.26 and 0.16 ns at sign-off.
     - F6's ECO setup report and sign-off slack check.
   * - R56
     - The specification gives the minimum reset as 160 ns (four reg_clk cycles, twelve core
       cycles), and the interface's port table gives core_clk as 75 MHz, while tsg-fast is
       signed off against that interface. At 12.5 ns twelve core cycles are 150 ns, under
       the four reg_clk cycles from which the minimum is derived.
     - minor
     - The specification's Speed grade section and the interface notes' Speed grade section
       state that the minimum stays 160 ns, 12.8 core cycles at 12.5 ns, with core_clk at 80
       MHz.
     - The bench's reset runs and the directed port test hold resets for 160 ns at 12.5 ns
       (F6).
   * - R57
     - flow/eco.tcl calls the extraction with an option that only the layout tool named in
       tools/ has, three times. Two of the calls are in the speed grade's size-down block
       and last setup round, while tools/metal_hooks.tcl already wraps the same call as a
       hook, so another layout tool would stop the speed grade's ECO stage outside tools/.
     - minor
     - Release 1.4 moves all three calls behind the hook extract_for_timing_with, which now
       stands in tools/layout_hooks.tcl beside the other layout hooks and which the metal
       stages call too. The commands that run are the same.
     - Run R11 (release 1.4): the finished DEFs of the base, the drop and revision 2 equal byte for
       byte those that release 1.3.1's commit builds with the same lock (run B1, which gives R9's
       figures).
   * - R58
     - The bench's reset sweep demanded a normal access for every request raised after
       core_rst_n fell, while the interface notes (Resets) let a request raised in the three
       reg_clk cycles after the fall end with ABORT. At 12.5 ns the third step lowers
       core_rst_n on a reg_clk edge 1 ns before reg_req, the port starts the read before its
       synchronizer has seen the reset, and the read ends with ABORT (R52). The resets run
       and its random-start copy failed on the RTL and both netlists in R7, and coverage and
       mutants had no figure. At 13.333 ns no step raised a request inside the window, so the
       released revisions passed. The sweep also had no step for the strict half of the rule,
       a request raised later in the reset. At 12.5 ns steps 3, 19 and 35 lower the reset
       exactly on a reg_clk edge, which a simulation leaves unordered, and in R8 the
       coverage build counted step 19's edge differently from the port (reg_ack high 3 edges
       after the fall).
     - serious
     - The sweep accepts either outcome for a request raised less than three reg_clk cycles
       after the fall: a normal access, or ABORT with reg_rdata 0, the STATUS that it already
       checked and an aborted write leaving the old or the new word. Sixteen wait steps raise
       a read or a write three to five reg_clk cycles after the fall with the core still in
       reset. Each must start at the edge where the port sees the core leave reset, take as
       long as an access started at the same phase of core_clk, and end with no ABORT. A
       fall that lands exactly on a reg_clk edge comes 1 ps after it. No RTL change.
     - The bench's reset runs in R9, at 13.333 ns in the three released revisions and at 12.5
       ns in the speed grade, on the RTL, in the coverage build and on both netlists. ``make reset-sweep-bad``: a copy
       whose port starts a request that it holds in reset fails the wait steps at both clocks,
       and a copy whose ABORT returns ones fails the window check at 12.5 ns and the
       aborted-access check at 13.333 ns.
   * - R59
     - make signoff read any non-zero exit of make logic-power as an open item once
       signoff/pending named it. A table without one memory's row ended the script with an
       error (exit 2) and still printed as open, as would a missing table or a figure worse
       than the listed one, and one key covered both the power and the drop.
     - serious
     - The make file excuses nothing. The script exits 2 on every error, and a miss is open
       only under its own key (logic-power, logic-power-ir-VPWR, logic-power-ir-VGND) and
       only while its figure is no worse than the one listed.
     - ``make logic-power-bad`` in run R11: a table without a memory's row, no table, a report
       whose power check failed and open items with better figures each fail.
   * - R60
     - The script took sign-off's table without asking whether sign-off's power check passed,
       whether the power was the workload's at the typical corner, or whether the table and
       the report agree. A copy of R9's report with the power check failed, 40% of pins
       annotated and another run named passed with looser limits.
     - serious
     - The script requires sign-off's power check to pass on the run test=workload in mode
       func at tt_025C_1v80, and the table's logic power to lie within 0.01 mW of sign-off's
       clock, sequential and combinational power.
     - ``make logic-power-bad`` (the failed report) and ``make logic-power`` in run R11.
   * - R61
     - The plan counted 980 enable bits that synthesis does not offer. Release 1.3.1 has
       1,278 enable bits behind no gate, synthesis takes 575 as candidates and declines 281
       of them (86 late or untimed, 195 kept), so 703 are not offered, and the plan gave the
       281, worth 0.8 to 2.0 mW by its own rates, no row.
     - serious
     - The counts are corrected in the specification (Speed grade, Power), with a row for
       the declined bits. Synthesis keeps their multiplexers by its own rules, and no option
       gates them while the RTL and the constraints stay, so they stay on the running clock.
     - P1's synthesis log and register record (runs, Power of the speed grade).
   * - R62
     - The plan explained the drop along the strip and counted each memory at a fixed 5.4 mW.
       The ir check counts Liberty's power plus 5.4 mW (63.4 mW of 79.4 mW). P1 moves 1.8 mW
       of logic into the rows below y = 700 um, next to the memory row, and takes 3.3 mW out
       north of y = 800 um, and the drop rose at all seven memories' supply pins. The plan also
       called VGND's 2.736% a miss of 2.85%.
     - serious
     - The specification gives the memories' currents, the shift towards the memory row and
       VGND as met. Only VPWR is open.
     - P1's ir check: the drop at the memories' supply pins rose by 0.06 to 0.25 mV.
   * - R63
     - The plan released after one measured power attempt, and did not weigh the spare
       flops, 45 of them on the running clocks (0.17 mW of their own).
     - serious
     - Runs P1 to P8 are each recorded with their cause, P8 (fewer gates, each with its
       subtree) among them. The spare flops stay on the running clock by release 1.1's spare
       plan (Physical-only cells, Spare cells), which this release keeps.
     - Runs P1 to P8 (runs, Power of the speed grade).
   * - R64
     - A CLOCK_GATE in the caller's environment reached the base's synthesis with an empty
       value, and the script then asked for gates of a cell with no name, while the digest
       of the base's netlist did not change.
     - minor
     - The make file unexports CLOCK_GATE, and the synthesis script gates only for a named
       cell.
     - make -n with CLOCK_GATE=x gives the base's synthesis command without it. Run R11: the
       base's finished DEF equals B1's, release 1.3.1's.
   * - R65
     - The equivalence proof holds scan_en at 0 and the floorplan check traced the test
       enable of flops alone, so gates left on the tie cell's net would pass CI.
     - minor
     - The floorplan check traces the test enable of every sdlclkp cell to scan_en, and its
       bad layout cuts the lanes' gate off from scan_en.
     - ``make check-floorplan-bad`` in CI, for every revision.
   * - R66
     - The plan's figures did not match the reports in places: setup and hold said unchanged
       within 10 ps, the 86 declined bits said to keep a multiplexer, a 0.9 mW lower bound
       without the gated flops' remainder and the gates' own power, pending rows said listed
       in an empty file, the flow's slack in place of sign-off's, and a proof of the placed
       netlist alone.
     - minor
     - Corrected. The specification gives sign-off's figures of P1, the rows stand in
       signoff/pending, and the synthesized and finished netlists are proved too
       (equiv-synth, equiv-final).
     - Run R11's sign-off and own checks.
   * - R67
     - The script's pattern for sequential cells also took the hold delay cells (dlygate4sd),
       77 of them in P1, about 0.2 uW.
     - minor
     - The pattern is anchored to flip-flop and latch names.
     - ``make logic-power`` in run R11.
   * - R68
     - The logic power is sign-off's clock, sequential and combinational power, and the drop
       is sign-off's figure, so goals of the limits file could hold both.
     - minor
     - None. The limits are locked and gain no power goal. The script reads sign-off's table
       and report, adds the breakdown, and holds the specification's targets (Speed grade,
       Power).
     - None.
   * - R69
     - The synthesis script, the make include and the scan stage changed for every revision,
       so a clean build synthesizes the released revisions again and redoes their scan stage.
     - minor
     - None needed where the outputs are equal. The gate loop of the scan stage finds every
       gate of the released revisions on scan_en already and changes nothing.
     - Run R11: the finished DEFs of the three released revisions equal B1's (release 1.3.1's
       commit) byte for byte.
