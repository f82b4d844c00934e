{
  "top": "l2pc_bank",
  "files": [
    "rtl/l2pc_bank*.sv",
    "rtl/l2pc_sram_256x128.sv",
    "rtl/l2pc_sram_32x46.sv",
    "rtl/l2pc_clock_gate.sv",
    "rtl/l2pc_sync.sv",
    "rtl/l2pc_reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "l2pc_bank_tb",
    "files": [
      "tb/l2pc_ref_pkg.sv",
      "tb/l2pc_support_pkg.sv",
      "tb/l2pc_bank_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=traffic +seed=1",
      "+test=reset +seed=2",
      "+test=slots +seed=3",
      "+test=groups +seed=4",
      "+test=victims +seed=5"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/l2pc_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/l2pc_bank.sdc"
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
