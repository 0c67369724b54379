Final drop layout
=================

The final drop's RTL (eco/drop/rtl.patch) synthesizes to 358,256 um2 of cells, 12,498 um2
(3.6%) over the base's 345,758 um2, against the plan's estimate of 11,800 um2. Its floorplan is
the base's: die, rows, pins and memories are read from the base's floorplan DEF and the taps and
grid are rebuilt by the base's scripts (flow/floorplan_frozen.tcl), and the frozen layout check
finds every pin, memory and grid shape equal. This record follows the layout runs that decided
the drop's flow, all from the drop's placed database unless stated.

Unguided placement
------------------

The first layout, with the flow of the base's closure (S4), routed with no router violation and
read 47.89% by the utilization check, under the 48% ceiling. Global routing was much tighter
than the base's (7,775 gcell edges over the adjusted capacity against 267), and the flow's own
timing read +0.040 ns. Sign-off's timing of that layout failed::

    FAIL  slack        44 of 45 items passed
          fail setup/func/ss_100C_1v60: -0.80155 ns, u_regs.address[15]$_DFFE_PP_/Q to
          u_regs.rdata[0]$_DFFE_PP_/D; 6 of 14630 endpoints miss

The placement explains the path. The command tags now also run from the intake to the ordering
unit's pass-over counts, and the intake and the translator moved about 900 um west over the
lanes (median x 2,435 to 1,511 um for the intake). The register file, which reads the intake's
status and drives the new registers into the lanes, spread from 2,304..3,314 um to 1,495..3,049
um, so its read multiplexer's select crosses long wires (a 515 fF net on the failing path). The
flow estimates wires with the nominal extraction rules, and read that path 0.84 ns better than
sign-off, which extracts the slow corner with the maximum rules.

Tried and dropped
-----------------

Each of these was judged at global route or at the flow's final stage, and none was kept.

.. list-table::
   :header-rows: 1

   * - Change
     - Layout
     - Result
   * - lanes and target table held over the small memories (region up to the west face of
       u_zone_hi), on the base
     - global route
     - 1,880% at (1,049, 483) um, the mouth of the channel between u_ext_hi and u_zone_lo
   * - the same region up to the east face of u_zone_hi, on the base
     - global route
     - 2,801% at the same place
   * - intake and translator held over the zone and slip boundary (u_zone_hi to u_slip_hi)
     - final
     - congestion fell to 1,127 edges, but repair strung about 80 buffers on core_rst_n and
       its bounded path missed by 3.1 ns
   * - the same region up to u_split
     - global route
     - 346% at the south channel, 47.94% already after the clock tree
   * - wires estimated with the maximum rules in every stage
     - final
     - drop 48.30%, base 47.69%: the repairs grew by 0.4 points

The guide that the plan asks for, lanes held west beside the servo pins, crowds the mouths of
the channels between the small memories, where the memories' write faces take their wires from
the band. We leave the lanes where the placer puts them.

Setup ECO
---------

The flow now ends routing with a scripted ECO round on the routed database (flow/eco.tcl): setup,
slew and load are repaired on wires extracted with the maximum rules, which sign-off applies at the
slow corner, and the router mends what changed. A layout that meets all three on those wires is
left as it is.

.. list-table::
   :header-rows: 1

   * - Round
     - ECO stage (maximum rules)
     - Sign-off setup
     - Other sign-off items
     - Utilization
   * - none
     - not run
     - -0.802 ns, 6 endpoints
     - 8 slews over 1.5 ns, 1 load over its limit
     - 47.89%
   * - setup only, margin 0.10
     - +0.012 ns
     - -0.053 ns, 1 endpoint
     - the same limits missed
     - 47.88%
   * - setup, slew and load, margin 0.10, with its own antenna cure
     - +0.143 ns
     - not run
     - 3 antenna violations and a short left after the antenna stage
     - 47.90%
   * - the same, antennas left to the antenna stage
     - +0.143 ns
     - -0.015 ns, 1 endpoint
     - limits, antennas and routing pass
     - 47.90%
   * - the same, margin 0.30
     - +0.196 ns
     - +0.205 ns, hold +0.102 ns
     - limits, antennas and clocks pass
     - 47.91%

The last row is the flow as it stands. Sign-off's own extraction and the antenna stage after the
round took about 0.16 ns from the failing path, which the 0.30 ns margin covers. The drop's layout
then passes the frozen layout check against the base's finished layout (3 s) and the utilization
check (47.91% routed, 44.28% on the synthesized netlist against the base's outline). These figures
are from ``make REV=drop finish`` and ``signoff run ... -D rev=drop --only
slack,electrical,clocks,antenna`` in the working build at commit 7daed6d's flow; the whole runs
follow in the release record.
