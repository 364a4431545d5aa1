{
  "top": "rxbf_quad",
  "files": [
    "rtl/rxbf_pkg.sv",
    "rtl/rxbf_sync.sv",
    "rtl/rxbf_reset_sync.sv",
    "rtl/rxbf_clock_gate.sv",
    "rtl/rxbf_sram_512x64.sv",
    "rtl/rxbf_ring_port.sv",
    "rtl/rxbf_commit_sync.sv",
    "rtl/rxbf_status_sync.sv",
    "rtl/rxbf_record.sv",
    "rtl/rxbf_replay.sv",
    "rtl/rxbf_delay.sv",
    "rtl/rxbf_channel.sv",
    "rtl/rxbf_adder_tree.sv",
    "rtl/rxbf_quad_regs.sv",
    "rtl/rxbf_quad.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "clk_cfg", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_cfg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rxbf_quad_tb",
    "files": ["build/bench/tb/rxbf_quad_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 1,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "model/rxbf_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/rxbf_quad/config.mk", "sdc": ["constraints/rxbf_quad.func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
