Trial synthesis
===============

Synthesis at the slow corner (ss_100C_1v60) with the technology LEF, registers kept and
the instantiated clock gates kept, on the full RTL at commit 75f0106, once for each lane
count. The count is every cell of the netlist, buffers included, with the seven macros
left out.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Area (um2, with macros)
     - Passes
   * - 6
     - 34,509
     - 1,962,223
     - 6
   * - 7
     - 37,883
     - 1,991,015
     - 5
   * - 8
     - 40,940
     - 2,016,582
     - 4
   * - 9
     - 44,410
     - 2,044,634
     - 4

Six lanes come nearest 36,000 (1,491 under, against 1,883 over at seven), so LANES is 6.
A lane costs about 2,900 cells with its share of the minimum tree. A rank then takes six
passes and ends 14 cycles after a servo word, one under the bound of 15.

Cells per unit at six lanes:

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Cells
     - Area (um2)
   * - tsg_lane
     - 6
     - 17,508
     - 150,317
   * - tsg_order
     - 1
     - 5,573
     - 72,781
   * - tsg_merge
     - 1
     - 3,048
     - 30,438
   * - tsg_xlate
     - 1
     - 3,004
     - 27,304
   * - tsg_intake
     - 1
     - 1,438
     - 20,823
   * - tsg_prefetch
     - 1
     - 741
     - 7,976
   * - tsg_regs
     - 1
     - 712
     - 7,880
   * - tsg_segout
     - 1
     - 696
     - 9,161
   * - tsg_top
     - 1
     - 502
     - 2,507
   * - tsg_divider
     - 1
     - 282
     - 2,571
   * - tsg_regport
     - 1
     - 281
     - 3,810
   * - tsg_sram_256x32, tsg_sram_512x32
     - 7
     - 492
     - 6,837
   * - tsg_clkgate
     - 100
     - 181
     - 2,396
   * - tsg_servo, tsg_sync, tsg_reset_sync
     - 8
     - 44
     - 957

The order unit, the merge engine and the output FIFO are larger than planned (5,573
against 4,500, 3,789 with the prefetch against 2,500, 696 against 400). The merge engine
holds the zone's 16 split points in registers, and the output FIFO's storage alone is
320 flops.

Synthesis's own timing estimate misses the clock by 2.57 ns, with wires from fan-out
alone and no repair. The placed timing below is the figure that counts.
