{
  "top": "qlg_quad",
  "files": ["rtl/quad/*.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "qlg_quad_tb",
    "files": ["model/qlg_model_pkg.sv", "tb/qlg_tb_pkg.sv", "tb/qlg_quad_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": ["+test=workload", "+test=random +seed=1", "+test=slow +seed=2", "+test=rate +seed=3", "+test=arith +seed=4", "+test=reset +seed=5"]
  },
  "spec": "doc/plan.rst",
  "model": "model/qlg_model_pkg.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
