{
  "top": "sheema_rst",
  "files": [
    "rtl/sheema_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/leaf_check.sv",
    "rtl/lookup_pipe.sv",
    "rtl/split_fence.sv",
    "rtl/update_engine.sv",
    "rtl/reg_ring.sv",
    "rtl/sheema_rst.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/plan.rst",
  "model": "model/sheema_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "lookup_rate_glps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
