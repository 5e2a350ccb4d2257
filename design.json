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
    "rtl/root_node.sv",
    "rtl/rsp_queue.sv",
    "rtl/lookup_pipe.sv",
    "rtl/split_fence.sv",
    "rtl/row_allocator.sv",
    "rtl/update_engine.sv",
    "rtl/ring_node.sv",
    "rtl/core_regs.sv",
    "rtl/reg_ring.sv",
    "rtl/sheema_rst.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sheema_rst_tb",
    "files": [
      "tb/sheema_tb_pkg.sv",
      "tb/sheema_rst_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fence_split_merge",
      "+test=backpressure",
      "+test=r4_full_ascending",
      "+test=commands_r2",
      "+test=r1_r2_r3_merge_vectors",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets",
      "+test=ring_collisions",
      "+test=descending",
      "+test=random +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sheema_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "lookup_rate_glps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}