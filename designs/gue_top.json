{
  "top": "gue_top",
  "files": [
    "rtl/common/*.sv",
    "rtl/lane/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "fab_clk",
      "period_ns": 1.428,
      "target_ns": 1.428
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gue_tb",
    "files": [
      "tb/gue_ref_pkg.sv",
      "tb/gue_ref_model.sv",
      "tb/gue_tb_if.sv",
      "tb/gue_tb_env.sv",
      "tb/gue_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=spill",
      "+test=operations",
      "+test=registers",
      "+test=backpressure",
      "+test=fabric",
      "+test=wrap",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/gue_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x64",
    "gue_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/gue_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
