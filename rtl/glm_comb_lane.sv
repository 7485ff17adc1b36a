// Combiner lane: (sum << 10) - x*y, exact, then conversion to FP32
// One value enters per cycle and leaves four cycles later as FP32, round to nearest even. A set scale flag
// divides the result by 2^20 (means and flat offsets), which is exact since those values have at most 21
// significant bits.
module glm_comb_lane (
  input  logic        clk,
  input  logic [29:0] operand_sum,
  input  logic [19:0] operand_x,
  input  logic [19:0] operand_y,
  input  logic        operand_scale,
  output logic [31:0] value
);

  // product, in two halves of y
  logic [29:0] product_low;
  logic [29:0] product_high;
  logic [29:0] product_sum;
  logic        product_scale;

  always_ff @(posedge clk) begin
    product_low <= operand_x * operand_y[9:0];
    product_high <= operand_x * operand_y[19:10];
    product_sum <= operand_sum;
    product_scale <= operand_scale;
  end

  // difference as sign and magnitude
  logic [40:0] minuend;
  logic [40:0] subtrahend_low;
  logic [40:0] subtrahend_high;
  logic [40:0] forward;
  logic [39:0] backward;
  logic [39:0] magnitude;
  logic        difference_negative;
  logic        difference_scale;

  always_comb begin
    minuend = {1'b0, product_sum, 10'b0};
    subtrahend_low = {11'b0, product_low};
    subtrahend_high = {1'b0, product_high, 10'b0};
    forward = minuend - subtrahend_low - subtrahend_high;
    backward = subtrahend_low[39:0] + subtrahend_high[39:0] - minuend[39:0];
  end

  always_ff @(posedge clk) begin
    magnitude <= forward[40] ? backward : forward[39:0];
    difference_negative <= forward[40];
    difference_scale <= product_scale;
  end

  // leading zeros, registered so that the shifter's select starts at a register
  logic [5:0]  leading_zeros;
  logic [39:0] count_magnitude;
  logic [5:0]  count_zeros;
  logic        count_negative;
  logic        count_scale;

  glm_comb_lzc u_lzc (
    .value         (magnitude),
    .leading_zeros (leading_zeros)
  );

  always_ff @(posedge clk) begin
    count_magnitude <= magnitude;
    count_zeros <= leading_zeros;
    count_negative <= difference_negative;
    count_scale <= difference_scale;
  end

  // normalize
  logic [39:0] shifted;
  logic [23:0] normal_mantissa;
  logic        normal_guard;
  logic        normal_sticky;
  logic [7:0]  normal_exponent;
  logic [7:0]  normal_exponent_next;
  logic        normal_negative;
  logic        normal_zero;

  assign shifted = count_magnitude << count_zeros;

  always_ff @(posedge clk) begin
    normal_mantissa <= shifted[39:16];
    normal_guard <= shifted[15];
    normal_sticky <= |shifted[14:0];
    normal_exponent <= (count_scale ? 8'd146 : 8'd166) - {2'b00, count_zeros};
    normal_exponent_next <= (count_scale ? 8'd147 : 8'd167) - {2'b00, count_zeros};
    normal_negative <= count_negative;
    normal_zero <= ~shifted[39];
  end

  // round to nearest even and pack
  logic        round_up;
  logic [24:0] rounded;

  always_comb begin
    round_up = normal_guard & (normal_sticky | normal_mantissa[0]);
    rounded = {1'b0, normal_mantissa} + {24'b0, round_up};
    if (normal_zero) begin
      value = 32'b0;
    end else begin
      value = {normal_negative, rounded[24] ? normal_exponent_next : normal_exponent, rounded[22:0]};
    end
  end

endmodule
