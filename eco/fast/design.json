{
  "top": "tsg_top",
  "files": [
    "build/fast/rtl/tsg_sync.v",
    "build/fast/rtl/tsg_reset_sync.v",
    "build/fast/rtl/tsg_clkgate.v",
    "build/fast/rtl/tsg_sram_256x32.v",
    "build/fast/rtl/tsg_sram_512x32.v",
    "build/fast/rtl/tsg_intake.v",
    "build/fast/rtl/tsg_divider.v",
    "build/fast/rtl/tsg_xlate.v",
    "build/fast/rtl/tsg_lane.v",
    "build/fast/rtl/tsg_order.v",
    "build/fast/rtl/tsg_servo.v",
    "build/fast/rtl/tsg_prefetch.v",
    "build/fast/rtl/tsg_merge.v",
    "build/fast/rtl/tsg_segout.v",
    "build/fast/rtl/tsg_regs.v",
    "build/fast/rtl/tsg_regport.v",
    "build/fast/rtl/tsg_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tsg_tb",
    "files": [
      "build/fast/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
      "build/fast/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "build/fast/model/tsg_model.sv",
      "build/fast/tb/tsg_tb.sv"
    ],
    "inc": [
      "build/fast/tb"
    ],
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
      "+test=corners",
      "+test=penalties",
      "+test=aging",
      "+test=aged"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/fast/model/tsg_model.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func_fast.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
