Runs
====

Each row is one run of the flow. Its record, where it decided something, follows the
table. Timing is setup at ss_100C_1v60 with 5% derates and 0.4 ns uncertainty, and clocks
are ideal before the clock tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area
   * - trial-synthesis
     - 75f0106
     - synthesis, LANES 6 to 9
     - -2.57 (synthesis estimate)
     - -443.5
     - not run
     - not run
     - not run
     - 345,758 um2 of cells at LANES 6
   * - trial-placement
     - 75f0106
     - global placement, scan stitched
     - +0.320
     - 0
     - not run
     - 0 (global route estimate)
     - not run
     - 46.3% utilization

Records
-------

.. toctree::

   trial-synthesis
   trial-placement
