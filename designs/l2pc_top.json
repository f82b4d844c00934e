{
  "top": "l2pc_top",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "l2pc_tb",
    "files": ["tb/*.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=traffic +seed=1",
      "+test=latency",
      "+test=workload",
      "+test=fill_limits",
      "+test=update",
      "+test=collisions",
      "+test=reservations",
      "+test=writeback",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/l2pc_ref_pkg.sv",
  "macros": ["fakeram_256x128", "fakeram_32x46", "l2pc_bank"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/l2pc_top.sdc"]},
  "goal": {"figure": "bench_lookup_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
