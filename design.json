{
  "top": "ameland_d2d",
  "files": ["rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.6779, "target_ns": 0.6779},
    {"port": "tx_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "rx0_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "rx1_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "scan_clk", "period_ns": null, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "tx_rst_n", "active": "low", "sync": false},
    {"port": "rx0_rst_n", "active": "low", "sync": false},
    {"port": "rx1_rst_n", "active": "low", "sync": false},
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ameland_d2d_tb",
    "files": ["tb/d2d_tb_pkg.sv", "tb/d2d_far_end.sv", "tb/d2d_l2_driver.sv", "tb/d2d_ref_model.sv", "tb/ameland_d2d_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload +seed=1", "+test=random +seed=2", "+test=latency +seed=3", "+test=order +seed=4",
                 "+test=resets +seed=5", "+test=reset_flits +seed=6", "+test=reset_lengths +seed=7",
                 "+test=credits +seed=8", "+test=ring +seed=9", "+test=repeat_fill +seed=10"]
  },
  "spec": "doc/plan.rst",
  "model": "tb/d2d_ref_model.sv",
  "macros": ["fakeregfile_64x64", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/ameland_d2d_func.sdc"]},
  "goal": {"figure": "bench_tx_gbyte_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
