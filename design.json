{
  "top": "tsg_top",
  "files": [
    "rtl/tsg_sync.v",
    "rtl/tsg_reset_sync.v",
    "rtl/tsg_clkgate.v",
    "rtl/tsg_sram_256x32.v",
    "rtl/tsg_sram_512x32.v",
    "rtl/tsg_intake.v",
    "rtl/tsg_divider.v",
    "rtl/tsg_xlate.v",
    "rtl/tsg_lane.v",
    "rtl/tsg_order.v",
    "rtl/tsg_servo.v",
    "rtl/tsg_prefetch.v",
    "rtl/tsg_merge.v",
    "rtl/tsg_segout.v",
    "rtl/tsg_regs.v",
    "rtl/tsg_regport.v",
    "rtl/tsg_top.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "reg_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tsg_tb",
    "files": [
      "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "model/tsg_model.sv",
      "tb/tsg_tb.sv"
    ],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=resets",
      "+test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=ranking",
      "+test=segments",
      "+test=tables_errors",
      "+test=corners"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tsg_model.sv",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
