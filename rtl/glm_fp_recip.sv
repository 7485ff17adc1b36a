// Correctly rounded FP32 reciprocal with flush-to-zero, one operation per cycle. A 256-entry seed and
// one third-order Newton step, y = y0 * (1 + e + e^2) with e = 1 - m*y0, estimate 2/m to within 0.16
// of an ulp, so the estimate truncated to 24 bits is either the result or one below it. The exact
// product of m with the midpoint between the two decides which.
module glm_fp_recip
  import glm_fp_pkg::*;
#(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 in_valid,
  input  logic [31:0]          x,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [31:0]          result,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam int LATENCY = RECIP_LATENCY;

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // Seed i is 1/m at the middle of [1 + i/256, 1 + (i+1)/256), rounded to 12 fraction bits
  function automatic logic [255:0][11:0] seed_table();
    for (int i = 0; i < 256; i++) begin
      seed_table[i] = 12'((((1 << 22) / (513 + 2 * i)) + 1) >> 1);
    end
  endfunction

  localparam logic [255:0][11:0] SEED = seed_table();

  // ---------------------------------------------------------------------------------------------
  // Stage 1: decode, seed

  logic        operand_zero;
  logic        operand_inf;
  logic        operand_nan;
  logic        power_of_two;
  logic [9:0]  biased;

  assign operand_zero = x[30:23] == 8'd0;
  assign operand_inf = x[30:23] == 8'hFF && x[22:0] == 23'd0;
  assign operand_nan = x[30:23] == 8'hFF && x[22:0] != 23'd0;
  assign power_of_two = x[22:0] == 23'd0;
  assign biased = (power_of_two ? 10'd254 : 10'd253) - {2'd0, x[30:23]};

  logic [23:0]          seed_significand;
  logic [11:0]          seed_value;
  logic                 seed_sign;
  logic [7:0]           seed_exponent;
  logic                 seed_power_of_two;
  logic                 seed_flush;
  logic                 seed_zero;
  logic                 seed_inf;
  logic                 seed_nan;

  always_ff @(posedge clk) begin
    seed_significand <= {1'b1, x[22:0]};
    seed_value <= SEED[x[22:15]];
    seed_sign <= x[31];
    seed_exponent <= biased[7:0];
    seed_power_of_two <= power_of_two;
    seed_flush <= biased[9] || biased == 10'd0;
    seed_zero <= operand_zero;
    seed_inf <= operand_inf;
    seed_nan <= operand_nan;
  end

  // ---------------------------------------------------------------------------------------------
  // Stage 2: e = 1 - m*y0, scaled by 2^35

  logic [36:0] seed_product;
  logic [36:0] seed_error;

  assign seed_product = 37'(seed_significand) * 37'(seed_value);
  assign seed_error = 37'h8_0000_0000 - seed_product;

  logic [29:0]          error_value;
  logic [23:0]          error_significand;
  logic [11:0]          error_seed;
  logic                 error_sign;
  logic [7:0]           error_exponent;
  logic                 error_power_of_two;
  logic                 error_flush;
  logic                 error_zero;
  logic                 error_inf;
  logic                 error_nan;

  always_ff @(posedge clk) begin
    error_value <= seed_error[29:0];
    error_significand <= seed_significand;
    error_seed <= seed_value;
    error_sign <= seed_sign;
    error_exponent <= seed_exponent;
    error_power_of_two <= seed_power_of_two;
    error_flush <= seed_flush;
    error_zero <= seed_zero;
    error_inf <= seed_inf;
    error_nan <= seed_nan;
  end

  // ---------------------------------------------------------------------------------------------
  // Stage 3: e + e^2, scaled by 2^35; e^2 from e truncated to 2^-22

  logic signed [16:0] error_high;
  logic signed [33:0] error_square;
  logic [29:0]        step;

  assign error_high = error_value[29:13];
  assign error_square = error_high * error_high;
  assign step = error_value + 30'(error_square[33:9]);

  logic [29:0]          step_value;
  logic [23:0]          step_significand;
  logic [11:0]          step_seed;
  logic                 step_sign;
  logic [7:0]           step_exponent;
  logic                 step_power_of_two;
  logic                 step_flush;
  logic                 step_zero;
  logic                 step_inf;
  logic                 step_nan;

  always_ff @(posedge clk) begin
    step_value <= step;
    step_significand <= error_significand;
    step_seed <= error_seed;
    step_sign <= error_sign;
    step_exponent <= error_exponent;
    step_power_of_two <= error_power_of_two;
    step_flush <= error_flush;
    step_zero <= error_zero;
    step_inf <= error_inf;
    step_nan <= error_nan;
  end

  // ---------------------------------------------------------------------------------------------
  // Stage 4: y = y0 + y0*(e + e^2), scaled by 2^47, truncated to 24 bits

  logic signed [12:0] seed_signed;
  logic signed [29:0] step_signed;
  logic signed [42:0] seed_step;
  logic [47:0]        estimate;

  assign seed_signed = {1'b0, step_seed};
  assign step_signed = step_value;
  assign seed_step = seed_signed * step_signed;
  assign estimate = {1'b0, step_seed, 35'd0} + {{5{seed_step[42]}}, seed_step};

  logic [23:0]          estimate_quotient;
  logic [23:0]          estimate_significand;
  logic                 estimate_sign;
  logic [7:0]           estimate_exponent;
  logic                 estimate_power_of_two;
  logic                 estimate_flush;
  logic                 estimate_zero;
  logic                 estimate_inf;
  logic                 estimate_nan;

  always_ff @(posedge clk) begin
    estimate_quotient <= estimate[46:23];
    estimate_significand <= step_significand;
    estimate_sign <= step_sign;
    estimate_exponent <= step_exponent;
    estimate_power_of_two <= step_power_of_two;
    estimate_flush <= step_flush;
    estimate_zero <= step_zero;
    estimate_inf <= step_inf;
    estimate_nan <= step_nan;
  end

  // ---------------------------------------------------------------------------------------------
  // Stage 5: m times the midpoint, against 2 (2^48 at this scale)

  logic [48:0] midpoint_product;

  assign midpoint_product = 49'(estimate_significand) * 49'({estimate_quotient, 1'b1});

  logic [23:0]          check_quotient;
  logic                 check_round_up;
  logic                 check_sign;
  logic [7:0]           check_exponent;
  logic                 check_power_of_two;
  logic                 check_flush;
  logic                 check_zero;
  logic                 check_inf;
  logic                 check_nan;

  always_ff @(posedge clk) begin
    check_quotient <= estimate_quotient;
    check_round_up <= !midpoint_product[48];
    check_sign <= estimate_sign;
    check_exponent <= estimate_exponent;
    check_power_of_two <= estimate_power_of_two;
    check_flush <= estimate_flush;
    check_zero <= estimate_zero;
    check_inf <= estimate_inf;
    check_nan <= estimate_nan;
  end

  // ---------------------------------------------------------------------------------------------
  // Stage 6: select and pack

  logic [23:0] quotient;
  logic [31:0] final_word;

  assign quotient = check_quotient + 24'(check_round_up);

  always_comb begin
    if (check_nan) begin
      final_word = QUIET_NAN;
    end else if (check_zero) begin
      final_word = {check_sign, 8'hFF, 23'd0};
    end else if (check_inf || check_flush) begin
      final_word = {check_sign, 31'd0};
    end else if (check_power_of_two) begin
      final_word = {check_sign, check_exponent, 23'd0};
    end else begin
      final_word = {check_sign, check_exponent, quotient[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    result <= final_word;
  end

  // ---------------------------------------------------------------------------------------------
  // Valid and tag

  logic [LATENCY-1:0]   valid_pipe;
  logic [TAG_WIDTH-1:0] tag_pipe [LATENCY];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_pipe[0] <= in_tag;
    for (int i = 1; i < LATENCY; i++) begin
      tag_pipe[i] <= tag_pipe[i-1];
    end
  end

  assign out_valid = valid_pipe[LATENCY-1];
  assign out_tag = tag_pipe[LATENCY-1];

endmodule
