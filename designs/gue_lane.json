{
  "top": "gue_lane",
  "files": [
    "rtl/common/*.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gue_tb",
    "files": [
      "rtl/top/*.sv",
      "tb/gue_ref_pkg.sv",
      "tb/gue_ref_model.sv",
      "tb/gue_tb_if.sv",
      "tb/gue_tb_env.sv",
      "tb/gue_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_lane0",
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
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/gue_lane.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
