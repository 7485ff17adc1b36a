{
  "top": "sardana_glm",
  "files": [
    "build/flow/config_done/src/rtl/glm_fp_pkg.sv",
    "build/flow/config_done/src/rtl/glm_clock_gate.sv",
    "build/flow/config_done/src/rtl/glm_sync.sv",
    "build/flow/config_done/src/rtl/glm_reset_sync.sv",
    "build/flow/config_done/src/rtl/glm_regs_counters.sv",
    "build/flow/config_done/src/rtl/glm_regs_link.sv",
    "build/flow/config_done/src/rtl/glm_regs_receiver.sv",
    "build/flow/config_done/src/rtl/glm_regs_sender.sv",
    "build/flow/config_done/src/rtl/glm_version_pair.sv",
    "build/flow/config_done/src/rtl/glm_ahb_regs.sv",
    "build/flow/config_done/src/rtl/glm_sram_64x256.sv",
    "build/flow/config_done/src/rtl/glm_block_bank.sv",
    "build/flow/config_done/src/rtl/glm_coef_out.sv",
    "build/flow/config_done/src/rtl/glm_comb_lzc.sv",
    "build/flow/config_done/src/rtl/glm_comb_lane.sv",
    "build/flow/config_done/src/rtl/glm_fp_fused.sv",
    "build/flow/config_done/src/rtl/glm_fp_recip.sv",
    "build/flow/config_done/src/rtl/glm_line_acc.sv",
    "build/flow/config_done/src/rtl/glm_pixel_in.sv",
    "build/flow/config_done/src/rtl/glm_product_gen.sv",
    "build/flow/config_done/src/rtl/glm_solver_ctx.sv",
    "build/flow/config_done/src/rtl/glm_solver.sv",
    "build/flow/config_done/src/rtl/glm_window_comb.sv",
    "build/flow/config_done/src/rtl/sardana_glm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "pix_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "pix_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "sardana_glm_tb",
    "files": ["build/flow/config_done/src/tb/glm_model_pkg.sv", "build/flow/config_done/src/tb/glm_sram_trace_pkg.sv", "build/flow/config_done/src/tb/sardana_glm_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=resets",
      "+test=slow_consumer",
      "+test=ready_low",
      "+test=back_to_back",
      "+test=markers",
      "+test=flat",
      "+test=regs",
      "+test=gaps",
      "+test=random_ready",
      "+test=extremes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/flow/config_done/src/tb/glm_model_pkg.sv",
  "macros": ["fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/sardana_glm_flow.sdc"]},
  "goal": {"figure": "bench_window_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
