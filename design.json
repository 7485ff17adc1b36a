{
  "top": "sardana_glm",
  "files": [
    "rtl/glm_fp_pkg.sv",
    "rtl/glm_clock_gate.sv",
    "rtl/glm_sync.sv",
    "rtl/glm_reset_sync.sv",
    "rtl/glm_regs_counters.sv",
    "rtl/glm_regs_link.sv",
    "rtl/glm_regs_receiver.sv",
    "rtl/glm_regs_sender.sv",
    "rtl/glm_version_pair.sv",
    "rtl/glm_ahb_regs.sv",
    "rtl/glm_sram_64x256.sv",
    "rtl/glm_block_bank.sv",
    "rtl/glm_coef_out.sv",
    "rtl/glm_comb_lzc.sv",
    "rtl/glm_comb_lane.sv",
    "rtl/glm_fp_fused.sv",
    "rtl/glm_fp_recip.sv",
    "rtl/glm_line_acc.sv",
    "rtl/glm_pixel_in.sv",
    "rtl/glm_product_gen.sv",
    "rtl/glm_solver_ctx.sv",
    "rtl/glm_solver.sv",
    "rtl/glm_window_comb.sv",
    "rtl/sardana_glm.sv"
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
    "files": ["tb/glm_model_pkg.sv", "tb/glm_sram_trace_pkg.sv", "tb/sardana_glm_tb.sv"],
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
  "model": "tb/glm_model_pkg.sv",
  "macros": ["fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/sardana_glm_flow.sdc"]},
  "goal": {"figure": "bench_window_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
