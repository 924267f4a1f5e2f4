{
  "top": "gue_lane",
  "files": ["rtl/common/*.sv", "rtl/lane/*.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "gue_tb",
    "files": ["rtl/top/*.sv", "tb/gue_ref_pkg.sv", "tb/gue_ref_model.sv", "tb/gue_tb.sv"],
    "inc": [],
    "instance": "dut.u_lane0",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/gue_ref_model.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/gue_lane.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
