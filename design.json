{
  "top": "rxbf",
  "files": [
    "rtl/rxbf_pkg.sv",
    "rtl/rxbf_sync.sv",
    "rtl/rxbf_reset_sync.sv",
    "rtl/rxbf_clock_gate.sv",
    "rtl/rxbf_sram_512x64.sv",
    "rtl/rxbf_ring_port.sv",
    "rtl/rxbf_commit_sync.sv",
    "rtl/rxbf_status_sync.sv",
    "rtl/rxbf_status_sync_gated.sv",
    "rtl/rxbf_record.sv",
    "rtl/rxbf_replay.sv",
    "rtl/rxbf_delay.sv",
    "rtl/rxbf_channel.sv",
    "rtl/rxbf_adder_tree.sv",
    "rtl/rxbf_quad_regs.sv",
    "rtl/rxbf_quad.sv",
    "rtl/rxbf_sram_256x64.sv",
    "rtl/rxbf_carrier_table.sv",
    "rtl/rxbf_south.sv",
    "rtl/rxbf_seq.sv",
    "rtl/rxbf_offsets.sv",
    "rtl/rxbf_beam_sum.sv",
    "rtl/rxbf_demod.sv",
    "rtl/rxbf_gates.sv",
    "rtl/rxbf_corr.sv",
    "rtl/rxbf_search.sv",
    "rtl/rxbf_readout.sv",
    "rtl/rxbf_core.sv",
    "rtl/rxbf_top_regs.sv",
    "rtl/rxbf_res_fifo.sv",
    "rtl/rxbf_pass_stage.sv",
    "rtl/rxbf_pass.sv",
    "rtl/rxbf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_sys",
      "period_ns": 20.833,
      "target_ns": 20.833
    },
    {
      "port": "clk_cfg",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_sys_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxbf_tb",
    "files": [
      "build/bench/tb/rxbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=reset_core,saturation_reset,result_core_reset",
      "+test=reset_sys",
      "+test=reset_cfg",
      "+test=ring,ring_done_set,commit_core_reset",
      "+test=backpressure,saturation",
      "+test=early_trigger",
      "+test=search",
      "+test=fullscale",
      "+test=gates4",
      "+test=first_beat,stream_lag",
      "+test=meet"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rxbf_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "rxbf_quad"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rxbf/config.mk",
    "sdc": [
      "constraints/rxbf.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
