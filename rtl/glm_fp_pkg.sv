// Pipeline depths of the solver's FP32 units
package glm_fp_pkg;

  localparam int FUSED_LATENCY = 5;
  localparam int RECIP_LATENCY = 6;

endpackage
