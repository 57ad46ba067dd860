{
  "top": "qlg_top",
  "files": ["rtl/common/*.sv", "rtl/quad/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "fab_clk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fab_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "qlg_top_tb",
    "files": ["model/qlg_model_pkg.sv", "tb/qlg_tb_pkg.sv", "tb/qlg_top_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": ["+test=workload", "+test=two_quad", "+test=idle", "+test=random +seed=1", "+test=deriv_lod +seed=2", "+test=backpressure +seed=3", "+test=latency +seed=4", "+test=attr_order +seed=5", "+test=gating +seed=6", "+test=core_reset +seed=7", "+test=fabric_reset +seed=8", "+test=ahb +seed=9"]
  },
  "spec": "doc/plan.rst",
  "model": "model/qlg_model_pkg.sv",
  "macros": ["qlg_quad", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": null,
  "goal": {"figure": "fma_per_quad_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
