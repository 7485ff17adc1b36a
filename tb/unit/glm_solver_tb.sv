// Unit testbench of glm_solver, checked against an exact reference of the solver sequence
module glm_solver_tb #(
  parameter int CONTEXTS = 3,
  parameter int WINDOWS = 3
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC00000;
  localparam logic [31:0] ONE = 32'h3F800000;
  localparam int WIDE = 640;

  typedef logic signed [WIDE-1:0] wide_t;

  // Reference arithmetic
  // Values are placed on a fixed-point grid with the unit 2^-300, which holds every term exactly.
  function automatic logic is_nan(input logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] != '0;
  endfunction

  function automatic logic is_infinite(input logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] == '0;
  endfunction

  function automatic logic is_zero(input logic [31:0] value);
    return value[30:23] == 8'h00;
  endfunction

  function automatic int top_bit(input wide_t magnitude);
    for (int i = WIDE - 1; i >= 0; i--) begin
      if (magnitude[i]) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Round a positive magnitude, in units of 2^(scale), to FP32 with ties to even and flush to zero
  function automatic logic [31:0] round_magnitude(input logic sign, input wide_t magnitude, input int scale,
                                                  input logic sticky_in);
    int position;
    int shift;
    int biased;
    wide_t kept;
    wide_t below;
    logic guard;
    logic sticky;
    position = top_bit(magnitude);
    if (position > 23) begin
      shift = position - 23;
      kept = magnitude >>> shift;
      guard = magnitude[shift-1];
      below = magnitude & ((wide_t'(1) <<< (shift - 1)) - 1);
      sticky = below != 0 || sticky_in;
      if (guard && (sticky || kept[0])) begin
        kept = kept + 1;
      end
      if (kept[24]) begin
        kept = kept >>> 1;
        position = position + 1;
      end
    end else begin
      kept = magnitude <<< (23 - position);
    end
    biased = position + scale + 127;
    if (biased >= 255) begin
      return {sign, 8'hFF, 23'h0};
    end else if (biased <= 0) begin
      return {sign, 31'h0};
    end
    return {sign, 8'(biased), kept[22:0]};
  endfunction

  function automatic wide_t significand(input logic [31:0] value);
    return wide_t'({1'b1, value[22:0]});
  endfunction

  function automatic logic [31:0] reference_fused(input logic [31:0] a, input logic [31:0] b,
                                                  input logic [31:0] c, input logic [31:0] d,
                                                  input logic [31:0] e);
    logic first_nan;
    logic second_nan;
    logic first_infinite;
    logic second_infinite;
    logic first_sign;
    logic second_sign;
    logic positive_infinity;
    logic negative_infinity;
    wide_t sum;
    wide_t term;
    first_sign = b[31] ^ c[31];
    second_sign = d[31] ^ e[31];
    first_nan = is_nan(b) || is_nan(c) || (is_infinite(b) && is_zero(c)) || (is_zero(b) && is_infinite(c));
    second_nan = is_nan(d) || is_nan(e) || (is_infinite(d) && is_zero(e)) || (is_zero(d) && is_infinite(e));
    if (is_nan(a) || first_nan || second_nan) begin
      return QUIET_NAN;
    end
    first_infinite = is_infinite(b) || is_infinite(c);
    second_infinite = is_infinite(d) || is_infinite(e);
    positive_infinity = (is_infinite(a) && !a[31]) || (first_infinite && !first_sign)
                        || (second_infinite && !second_sign);
    negative_infinity = (is_infinite(a) && a[31]) || (first_infinite && first_sign)
                        || (second_infinite && second_sign);
    if (positive_infinity && negative_infinity) begin
      return QUIET_NAN;
    end else if (positive_infinity) begin
      return 32'h7F800000;
    end else if (negative_infinity) begin
      return 32'hFF800000;
    end

    // Exact sum, unit 2^-300
    sum = 0;
    if (!is_zero(a)) begin
      term = significand(a) <<< (int'(a[30:23]) + 150);
      sum = a[31] ? sum - term : sum + term;
    end
    if (!is_zero(b) && !is_zero(c)) begin
      term = (significand(b) * significand(c)) <<< (int'(b[30:23]) + int'(c[30:23]));
      sum = first_sign ? sum - term : sum + term;
    end
    if (!is_zero(d) && !is_zero(e)) begin
      term = (significand(d) * significand(e)) <<< (int'(d[30:23]) + int'(e[30:23]));
      sum = second_sign ? sum - term : sum + term;
    end
    if (sum == 0) begin
      if (is_zero(a) && a[31] && (is_zero(b) || is_zero(c)) && first_sign && (is_zero(d) || is_zero(e))
          && second_sign) begin
        return 32'h80000000;
      end
      return 32'h00000000;
    end
    if (sum < 0) begin
      return round_magnitude(1'b1, -sum, -300, 1'b0);
    end
    return round_magnitude(1'b0, sum, -300, 1'b0);
  endfunction

  function automatic logic [31:0] reference_recip(input logic [31:0] x);
    wide_t numerator;
    wide_t quotient;
    wide_t remainder;
    if (is_nan(x)) begin
      return QUIET_NAN;
    end else if (is_zero(x)) begin
      return {x[31], 8'hFF, 23'h0};
    end else if (is_infinite(x)) begin
      return {x[31], 31'h0};
    end
    // 1/x = 2^(150 - E) / M = (2^60 / M) * 2^(90 - E)
    numerator = wide_t'(1) <<< 60;
    quotient = numerator / significand(x);
    remainder = numerator % significand(x);
    return round_magnitude(x[31], quotient, 90 - int'(x[30:23]), remainder != 0);
  endfunction

  // Reference window
  typedef struct {
    logic [127:0] beat_data [3];
    logic         flat;
    logic [1:0]   flat_reason;
    logic [31:0]  pivot [3];
  } window_result_t;

  function automatic logic pivot_fails(input logic [31:0] pivot, input logic [31:0] floor_value);
    logic positive_normal;
    logic below;
    positive_normal = !pivot[31] && pivot[30:23] != 8'h00 && pivot[30:23] != 8'hFF;
    if (!positive_normal) begin
      return 1'b1;
    end
    // A positive normal pivot is below the floor only when the floor is a larger positive number
    below = !is_nan(floor_value) && !floor_value[31] && floor_value[30:0] > pivot[30:0];
    return below;
  endfunction

  function automatic logic [31:0] negate(input logic [31:0] value);
    return {~value[31], value[30:0]};
  endfunction

  function automatic window_result_t reference_window(input logic [31:0] values [24], input logic [31:0] floor_value);
    window_result_t result;
    logic [31:0] c11;
    logic [31:0] c21;
    logic [31:0] c22;
    logic [31:0] c31;
    logic [31:0] c32;
    logic [31:0] c33;
    logic [31:0] r1;
    logic [31:0] r2;
    logic [31:0] r3;
    logic [31:0] l21;
    logic [31:0] l31;
    logic [31:0] l32;
    logic [31:0] d2;
    logic [31:0] e32;
    logic [31:0] d3;
    logic [31:0] y2;
    logic [31:0] y3;
    logic [31:0] x1;
    logic [31:0] x2;
    logic [31:0] x3;
    logic [31:0] u;
    logic [31:0] o;
    c11 = values[0];
    c21 = values[1];
    c22 = values[2];
    c31 = values[3];
    c32 = values[4];
    c33 = values[5];
    r1 = reference_recip(c11);
    l21 = reference_fused(0, c21, r1, 0, 0);
    l31 = reference_fused(0, c31, r1, 0, 0);
    d2 = reference_fused(c22, negate(l21), c21, 0, 0);
    r2 = reference_recip(d2);
    e32 = reference_fused(c32, negate(l21), c31, 0, 0);
    l32 = reference_fused(0, e32, r2, 0, 0);
    d3 = reference_fused(c33, negate(l31), c31, negate(l32), e32);
    r3 = reference_recip(d3);
    result.pivot[0] = c11;
    result.pivot[1] = d2;
    result.pivot[2] = d3;
    result.flat = 1'b0;
    result.flat_reason = 2'd3;
    for (int i = 2; i >= 0; i--) begin
      if (pivot_fails(result.pivot[i], floor_value)) begin
        result.flat = 1'b1;
        result.flat_reason = 2'(i);
      end
    end
    for (int k = 0; k < 3; k++) begin
      y2 = reference_fused(values[9+k], negate(l21), values[6+k], 0, 0);
      y3 = reference_fused(values[12+k], negate(l31), values[6+k], negate(l32), y2);
      x3 = reference_fused(0, y3, r3, 0, 0);
      x2 = reference_fused(0, y2, r2, negate(l32), x3);
      u = reference_fused(0, values[6+k], r1, negate(l21), x2);
      x1 = reference_fused(u, negate(l31), x3, 0, 0);
      o = reference_fused(values[18+k], negate(x1), values[15], negate(x2), values[16]);
      o = reference_fused(o, negate(x3), values[17], 0, 0);
      if (result.flat) begin
        result.beat_data[k] = {values[21+k], 96'h0};
        result.beat_data[k][32*k+:32] = ONE;
      end else begin
        result.beat_data[k] = {o, x3, x2, x1};
      end
    end
    return result;
  endfunction

  // Reference self-check on values with known results
  function automatic int reference_self_check();
    int errors;
    errors = 0;
    if (reference_fused(32'h3F800000, 32'h40000000, 32'h40400000, 0, 0) != 32'h40E00000) errors++;
    if (reference_fused(32'h3F800000, 32'hBF800000, 32'h3F800000, 0, 0) != 32'h00000000) errors++;
    if (reference_fused(32'h80000000, 32'h80000000, 32'h3F800000, 32'h3F800000, 32'h80000000) != 32'h80000000)
      errors++;
    if (reference_fused(32'h3F800000, 32'h33800000, 32'h3F800000, 0, 0) != 32'h3F800000) errors++;
    if (reference_fused(32'h3F800000, 32'h33800001, 32'h3F800000, 0, 0) != 32'h3F800001) errors++;
    if (reference_fused(32'h3F800001, 32'h33800000, 32'h3F800000, 0, 0) != 32'h3F800002) errors++;
    if (reference_fused(0, 32'h7F000000, 32'h40000000, 0, 0) != 32'h7F800000) errors++;
    if (reference_fused(0, 32'h00800000, 32'h3F000000, 0, 0) != 32'h00000000) errors++;
    if (reference_fused(0, 32'h7F800000, 32'h00000000, 0, 0) != QUIET_NAN) errors++;
    if (reference_fused(32'h7F800000, 32'hFF800000, 32'h3F800000, 0, 0) != QUIET_NAN) errors++;
    if (reference_recip(32'h40000000) != 32'h3F000000) errors++;
    if (reference_recip(32'h40400000) != 32'h3EAAAAAB) errors++;
    if (reference_recip(32'hC0A00000) != 32'hBE4CCCCD) errors++;
    if (reference_recip(32'h80000000) != 32'hFF800000) errors++;
    if (reference_recip(32'h7F7FFFFF) != 32'h00000000) errors++;
    if (reference_recip(32'h7E800000) != 32'h00800000) errors++;
    return errors;
  endfunction

  // Test windows
  function automatic logic [31:0] integer_to_float(input longint value);
    wide_t magnitude;
    if (value == 0) begin
      return 32'h00000000;
    end
    magnitude = wide_t'(longint'((value < 0) ? -value : value));
    return round_magnitude(value < 0, magnitude, 0, 1'b0);
  endfunction

  function automatic logic [31:0] mean_of(input longint sum);
    logic [31:0] value;
    value = integer_to_float(sum);
    if (sum != 0) begin
      value[30:23] = value[30:23] - 8'd10;
    end
    return value;
  endfunction

  function automatic int clip(input int value);
    return (value < 0) ? 0 : ((value > 1023) ? 1023 : value);
  endfunction

  function automatic logic [31:0] random_float(input int exponent_low, input int exponent_high);
    return {1'($urandom), 8'($urandom_range(exponent_high, exponent_low)), 23'($urandom)};
  endfunction

  function automatic logic [31:0] special_float();
    case ($urandom_range(7))
      0: return {1'($urandom), 31'h0};
      1: return {1'($urandom), 8'hFF, 23'h0};
      2: return {1'($urandom), 8'hFF, 23'($urandom) | 23'h1};
      3: return {1'($urandom), 8'h00, 23'($urandom)};
      4: return {1'($urandom), 8'h01, 23'($urandom)};
      5: return {1'($urandom), 8'hFE, 23'($urandom)};
      default: return $urandom;
    endcase
  endfunction

  // Pixel kinds: 0 independent, 1 R2 nearly (R0 + R1) / 2, 2 R0 constant, 3 R1 = R0, 4 R2 = R0
  function automatic void pixel_window(input int kind, output logic [31:0] values [24]);
    longint sum [6];
    longint product [6][6];
    int pixel [6];
    int gain [3][3];
    int bias [3];
    int noise;
    noise = $urandom_range(40);
    for (int k = 0; k < 3; k++) begin
      for (int i = 0; i < 3; i++) begin
        gain[k][i] = $urandom_range(32) - 16;
      end
      bias[k] = 412 + $urandom_range(200);
    end
    for (int i = 0; i < 6; i++) begin
      sum[i] = 0;
      for (int j = 0; j < 6; j++) begin
        product[i][j] = 0;
      end
    end
    for (int n = 0; n < 1024; n++) begin
      pixel[0] = $urandom_range(1023);
      pixel[1] = $urandom_range(1023);
      pixel[2] = $urandom_range(1023);
      case (kind)
        1: pixel[2] = clip((pixel[0] + pixel[1]) / 2 + $urandom_range(2) - 1);
        2: pixel[0] = 517;
        3: pixel[1] = pixel[0];
        4: pixel[2] = pixel[0];
        default: ;
      endcase
      for (int k = 0; k < 3; k++) begin
        pixel[3+k] = clip((gain[k][0] * (pixel[0] - 512) + gain[k][1] * (pixel[1] - 512)
                           + gain[k][2] * (pixel[2] - 512)) / 96 + bias[k] + $urandom_range(2 * noise) - noise);
      end
      for (int i = 0; i < 6; i++) begin
        sum[i] += longint'(pixel[i]);
        for (int j = 0; j < 6; j++) begin
          product[i][j] += pixel[i] * pixel[j];
        end
      end
    end
    values[0] = integer_to_float(1024 * product[0][0] - sum[0] * sum[0]);
    values[1] = integer_to_float(1024 * product[1][0] - sum[1] * sum[0]);
    values[2] = integer_to_float(1024 * product[1][1] - sum[1] * sum[1]);
    values[3] = integer_to_float(1024 * product[2][0] - sum[2] * sum[0]);
    values[4] = integer_to_float(1024 * product[2][1] - sum[2] * sum[1]);
    values[5] = integer_to_float(1024 * product[2][2] - sum[2] * sum[2]);
    for (int i = 0; i < 3; i++) begin
      for (int k = 0; k < 3; k++) begin
        values[6+3*i+k] = integer_to_float(1024 * product[i][3+k] - sum[i] * sum[3+k]);
      end
    end
    for (int i = 0; i < 3; i++) begin
      values[15+i] = mean_of(sum[i]);
      values[18+i] = mean_of(sum[3+i]);
      values[21+i] = mean_of(sum[3+i] - sum[i]);
    end
  endfunction

  // Kinds of test window
  typedef enum int {
    WELL_CONDITIONED,
    NEAR_SINGULAR,
    FLAT_D1,
    FLAT_D2,
    FLAT_D3,
    FLOOR_EQUALS_PIVOT,
    FLOOR_ABOVE_PIVOT,
    NAN_FLOOR,
    NEGATIVE_VALUES,
    RAW_BITS,
    KINDS
  } kind_t;

  function automatic void make_window(input kind_t kind, output logic [31:0] values [24],
                                      output logic [31:0] floor_value);
    window_result_t probe;
    int pivot_index;
    floor_value = ONE;
    case (kind)
      WELL_CONDITIONED: pixel_window(0, values);
      NEAR_SINGULAR: pixel_window(1, values);
      FLAT_D1: pixel_window(2, values);
      FLAT_D2: pixel_window(3, values);
      FLAT_D3: pixel_window(4, values);
      FLOOR_EQUALS_PIVOT, FLOOR_ABOVE_PIVOT: begin
        pixel_window($urandom_range(1), values);
        probe = reference_window(values, QUIET_NAN);
        pivot_index = $urandom_range(2);
        floor_value = probe.pivot[pivot_index];
        if (kind == FLOOR_ABOVE_PIVOT) begin
          floor_value = floor_value + 1;
        end
      end
      NAN_FLOOR: begin
        pixel_window($urandom_range(4), values);
        floor_value = {1'($urandom), 8'hFF, 23'($urandom) | 23'h1};
      end
      NEGATIVE_VALUES: begin
        for (int v = 0; v < 24; v++) begin
          values[v] = random_float(100, 160);
        end
        values[0][31] = $urandom_range(3) == 0;
        floor_value = $urandom_range(1) != 0 ? random_float(100, 130) : {1'b1, 31'($urandom)};
      end
      default: begin
        for (int v = 0; v < 24; v++) begin
          values[v] = $urandom_range(3) == 0 ? special_float() : random_float(1, 254);
        end
        floor_value = $urandom_range(1) != 0 ? special_float() : random_float(90, 140);
      end
    endcase
  endfunction

  // Floors whose sign or exponent decides the pivot check
  // The window has no cross terms, so d1, d2 and d3 are exactly C11, C22 and C33. The two pivots that are not
  // stepped lie far above every finite floor of the list.
  localparam int FLOOR_CASES = 13;

  function automatic void floor_case(input logic [31:0] pivot, input int index, output string name,
                                     output logic [31:0] floor_value, output logic flat);
    logic [7:0] exponent;
    exponent = pivot[30:23];
    case (index)
      0: begin
        name = "exponent one below, mantissa all ones";
        floor_value = {1'b0, exponent - 8'd1, 23'h7FFFFF};
        flat = 1'b0;
      end
      1: begin
        name = "equal to the pivot";
        floor_value = pivot;
        flat = 1'b0;
      end
      2: begin
        name = "same exponent, one step above";
        floor_value = pivot + 32'd1;
        flat = 1'b1;
      end
      3: begin
        name = "exponent one above, mantissa zero";
        floor_value = {1'b0, exponent + 8'd1, 23'h0};
        flat = 1'b1;
      end
      4: begin
        name = "+inf";
        floor_value = 32'h7F800000;
        flat = 1'b1;
      end
      5: begin
        name = "denormal";
        floor_value = {9'h000, 23'($urandom) | 23'h1};
        flat = 1'b0;
      end
      6: begin
        name = "largest denormal";
        floor_value = 32'h007FFFFF;
        flat = 1'b0;
      end
      7: begin
        name = "negative, magnitude one step above";
        floor_value = {1'b1, pivot[30:0] + 31'd1};
        flat = 1'b0;
      end
      8: begin
        name = "negative, exponent one above";
        floor_value = {1'b1, exponent + 8'd1, 23'h0};
        flat = 1'b0;
      end
      9: begin
        name = "-inf";
        floor_value = 32'hFF800000;
        flat = 1'b0;
      end
      10: begin
        name = "quiet NaN";
        floor_value = QUIET_NAN;
        flat = 1'b0;
      end
      11: begin
        name = "NaN next to +inf";
        floor_value = 32'h7F800001;
        flat = 1'b0;
      end
      default: begin
        name = "negative NaN";
        floor_value = 32'hFFFFFFFF;
        flat = 1'b0;
      end
    endcase
  endfunction

  function automatic void floor_window(input int pivot_index, input logic [31:0] pivot,
                                       output logic [31:0] values [24]);
    for (int v = 0; v < 24; v++) begin
      values[v] = random_float(100, 160);
    end
    for (int v = 15; v < 24; v++) begin
      values[v][31] = 1'b0;
    end
    values[1] = 32'h0;
    values[3] = 32'h0;
    values[4] = 32'h0;
    values[0] = {9'h0F0, 23'($urandom)};
    values[2] = {9'h0F0, 23'($urandom)};
    values[5] = {9'h0F0, 23'($urandom)};
    case (pivot_index)
      0: values[0] = pivot;
      1: values[2] = pivot;
      default: values[5] = pivot;
    endcase
  endfunction

  // Design under test
  logic         clk;
  logic         rst;
  logic         window_valid;
  logic [767:0] window_values;
  logic [5:0]   window_column;
  logic [31:0]  window_floor;
  logic         set_free;
  logic         result_valid;
  logic         result_ready;
  logic [127:0] result_data;
  logic [1:0]   result_channel;
  logic [5:0]   result_window;
  logic         result_last;
  logic         result_flat;
  logic         busy;

  glm_solver #(
    .CONTEXTS (CONTEXTS),
    .WINDOWS  (WINDOWS)
  ) dut (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (1'b0),
    .window_valid   (window_valid),
    .window_values  (window_values),
    .window_column  (window_column),
    .window_floor   (window_floor),
    .set_free       (set_free),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_data    (result_data),
    .result_channel (result_channel),
    .result_window  (result_window),
    .result_last    (result_last),
    .result_flat    (result_flat),
    .busy           (busy)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // Scoreboard
  typedef struct {
    logic [127:0] data;
    logic [1:0]   channel;
    logic [5:0]   column;
    logic         last;
    logic         flat;
    int           window;
    longint       load_cycle;
  } beat_t;

  beat_t  expected [$];
  longint cycle;
  int     credits;
  int     passed;
  int     failed;
  int     windows_sent;
  int     windows_done;
  int     beat_errors;
  int     ready_percent;
  longint last_beat_cycle;
  longint window_done_cycle [$];
  int     flat_seen [4];
  int     kind_seen [KINDS];
  logic   wrong_expectation;
  string  window_label [int];
  logic   held_valid;
  logic [127:0] held_data;
  logic [1:0]   held_channel;

  always @(posedge clk) begin
    if (rst) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  always @(posedge clk) begin
    if (!rst && set_free) begin
      credits <= credits + 1;
    end
  end

  // busy while any window is in flight
  always @(posedge clk) begin
    if (!rst && expected.size() > (window_valid ? 3 : 0) && !busy) begin
      $display("ERROR cycle %0d: busy low with windows in flight", cycle);
      beat_errors++;
    end
  end

  // Stream checks: a held beat stays unchanged until taken
  always @(posedge clk) begin
    if (!rst) begin
      if (held_valid && (!result_valid || result_data !== held_data || result_channel !== held_channel)) begin
        $display("ERROR cycle %0d: beat withdrawn or changed while result_ready was low", cycle);
        beat_errors++;
      end
      held_valid <= result_valid && !result_ready;
      held_data <= result_data;
      held_channel <= result_channel;
    end else begin
      held_valid <= 1'b0;
    end
  end

  // Reciprocal turns
  // The contexts share one reciprocal unit under a round-robin grant (Sardana-GLM specification, Solver): of the
  // contexts that ask in a cycle, the first at or after the turn is granted in that cycle, and the turn then passes
  // to the context after the granted one. The bench keeps its own turn from the requests and checks every cycle's
  // grants against it. A turn is tested in a cycle in which the context granted last asks again together with
  // another context, since only there does the rule decide against the context that was granted last.
  int grant_turn;
  int last_granted;
  int grants;
  int grant_errors;
  int contended_cycles;
  int turn_tested;

  always @(posedge dut.gated_clk) begin
    logic [CONTEXTS-1:0] asking;
    logic [CONTEXTS-1:0] want;
    int granted;
    if (rst) begin
      grant_turn = 0;
      last_granted = -1;
    end else begin
      asking = dut.recip_request;
      want = '0;
      granted = -1;
      for (int i = 0; i < CONTEXTS; i++) begin
        if (granted < 0 && asking[(grant_turn + i) % CONTEXTS] === 1'b1) begin
          granted = (grant_turn + i) % CONTEXTS;
          want[granted] = 1'b1;
        end
      end
      if (dut.recip_granted !== want) begin
        if (grant_errors < 5) begin
          $display("ERROR cycle %0d: reciprocal requests %b with the turn at context %0d granted %b, expected %b",
                   cycle, asking, grant_turn, dut.recip_granted, want);
        end
        grant_errors++;
      end
      if ($countones(asking) > 1) begin
        contended_cycles++;
        if (last_granted >= 0 && asking[last_granted] === 1'b1) begin
          turn_tested++;
        end
      end
      if (granted >= 0) begin
        grants++;
        last_granted = granted;
        grant_turn = (granted + 1) % CONTEXTS;
      end
    end
  end

  logic window_ok;

  always @(posedge clk) begin
    beat_t want;
    if (!rst && result_valid && result_ready) begin
      if (expected.size() == 0) begin
        $display("ERROR cycle %0d: beat with no window outstanding", cycle);
        beat_errors++;
      end else begin
        want = expected.pop_front();
        if (want.channel == 2'd0) begin
          window_ok = 1'b1;
        end
        if (result_data !== want.data || result_channel !== want.channel || result_window !== want.column
            || result_last !== want.last || result_flat !== want.flat) begin
          if (window_ok) begin
            $display("ERROR window %0d channel %0d: got data %h channel %0d column %0d last %0b flat %0b",
                     want.window, want.channel, result_data, result_channel, result_window, result_last,
                     result_flat);
            $display("      expected data %h channel %0d column %0d last %0b flat %0b", want.data, want.channel,
                     want.column, want.last, want.flat);
            if (window_label.exists(want.window)) begin
              $display("      %s", window_label[want.window]);
            end
          end
          window_ok = 1'b0;
        end
        if (want.channel == 2'd2) begin
          if (window_ok) begin
            passed++;
          end else begin
            failed++;
          end
          windows_done++;
          window_done_cycle.push_back(cycle);
          last_beat_cycle = cycle - want.load_cycle;
        end
      end
    end
  end

  always @(negedge clk) begin
    result_ready <= $urandom_range(99) < ready_percent;
  end

  task automatic send_window(input logic [31:0] values [24], input logic [31:0] floor_value,
                             input logic [5:0] column);
    window_result_t result;
    beat_t beat;
    while (credits == 0) begin
      @(negedge clk);
    end
    result = reference_window(values, floor_value);
    if (result.flat) begin
      flat_seen[result.flat_reason]++;
    end else begin
      flat_seen[3]++;
    end
    for (int k = 0; k < 3; k++) begin
      beat.data = result.beat_data[k];
      beat.channel = 2'(k);
      beat.column = column;
      beat.last = k == 2 && column == 6'd62;
      beat.flat = result.flat;
      beat.window = windows_sent;
      beat.load_cycle = cycle;
      if (wrong_expectation && windows_sent == 5 && k == 1) begin
        beat.data[40] = ~beat.data[40];
      end
      expected.push_back(beat);
    end
    for (int v = 0; v < 24; v++) begin
      window_values[32*v+:32] = values[v];
    end
    window_floor = floor_value;
    window_column = column;
    window_valid = 1'b1;
    credits = credits - 1;
    @(negedge clk);
    window_valid = 1'b0;
    window_values = 'x;
    window_floor = 'x;
    window_column = 'x;
    windows_sent++;
  endtask

  task automatic wait_idle();
    while (expected.size() != 0 || busy) begin
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
  endtask

  // Stimulus
  logic [31:0] values [24];
  logic [31:0] floor_value;
  kind_t       kind;
  int          random_windows;
  int          pace_windows;
  int          seed;
  int          column;
  longint      latency;
  real         pace;
  int          floor_windows;
  int          windows_lost;
  int          stale_cycles;
  window_result_t after_reset;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!$value$plusargs("windows=%d", random_windows)) begin
      random_windows = 600;
    end
    pace_windows = 150;
    wrong_expectation = $test$plusargs("wrong_expectation");
    passed = 0;
    failed = 0;
    beat_errors = 0;
    windows_sent = 0;
    windows_done = 0;
    windows_lost = 0;
    grants = 0;
    grant_errors = 0;
    contended_cycles = 0;
    turn_tested = 0;
    credits = CONTEXTS * WINDOWS;
    ready_percent = 100;
    window_valid = 1'b0;
    window_values = 'x;
    window_floor = 'x;
    window_column = 'x;
    for (int i = 0; i < 4; i++) begin
      flat_seen[i] = 0;
    end
    for (int i = 0; i < KINDS; i++) begin
      kind_seen[i] = 0;
    end

    if (reference_self_check() != 0) begin
      $display("ERROR: reference arithmetic fails its own known values");
      beat_errors++;
    end

    rst = 1'b1;
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);

    // Latency of one window alone
    make_window(WELL_CONDITIONED, values, floor_value);
    send_window(values, floor_value, 6'd0);
    wait_idle();
    latency = last_beat_cycle;
    $display("solver latency %0d cycles (load to last beat taken)", latency);

    // Steady pace with windows back to back
    for (int w = 0; w < pace_windows; w++) begin
      make_window(w % 7 == 3 ? FLAT_D2 : WELL_CONDITIONED, values, floor_value);
      send_window(values, floor_value, 6'(w % 63));
    end
    wait_idle();
    pace = real'(window_done_cycle[window_done_cycle.size() - 1] - window_done_cycle[window_done_cycle.size() - 101])
           / 100.0;
    $display("solver pace %0.2f cycles per window (%0d contexts, %0d windows each)", pace, CONTEXTS, WINDOWS);

    // Directed kinds with random result_ready
    ready_percent = 60;
    column = 0;
    for (int round = 0; round < 6; round++) begin
      for (int k = 0; k < KINDS; k++) begin
        make_window(kind_t'(k), values, floor_value);
        kind_seen[k]++;
        send_window(values, floor_value, 6'(column));
        column = (column == 62) ? 0 : column + 1;
      end
    end
    wait_idle();

    // Random mix, gaps and stalls
    for (int w = 0; w < random_windows; w++) begin
      if (w % 200 == 0) begin
        ready_percent = 10 + $urandom_range(90);
      end
      kind = kind_t'($urandom_range(KINDS - 1));
      kind_seen[kind]++;
      make_window(kind, values, floor_value);
      send_window(values, floor_value, 6'(column));
      column = (column == 62) ? 0 : column + 1;
      if ($urandom_range(3) == 0) begin
        repeat ($urandom_range(20)) @(negedge clk);
      end
    end
    wait_idle();

    // Floor sign and exponent
    // Pivot exponents 0x55 and 0xAA are complements, so that every exponent bit of the floor, stuck at 0 or at 1,
    // turns the check of at least one case.
    ready_percent = 100;
    floor_windows = 0;
    for (int exponent = 8'h55; exponent <= 8'hAA; exponent += 8'h55) begin
      for (int pivot_index = 0; pivot_index < 3; pivot_index++) begin
        logic [31:0] pivot;
        pivot = {1'b0, 8'(exponent), 23'($urandom_range(23'h7FFFFE, 1))};
        floor_window(pivot_index, pivot, values);
        $display("floor cases: d%0d %08h", pivot_index + 1, pivot);
        for (int index = 0; index < FLOOR_CASES; index++) begin
          string       name;
          logic        flat;
          window_result_t probe;
          floor_case(pivot, index, name, floor_value, flat);
          probe = reference_window(values, floor_value);
          if (probe.pivot[pivot_index] !== pivot || probe.flat !== flat
              || (flat && floor_value != 32'h7F800000 && probe.flat_reason != 2'(pivot_index))) begin
            $display("ERROR floor case %s: model gives d%0d %08h, flat %0b, expected %08h and flat %0b", name,
                     pivot_index + 1, probe.pivot[pivot_index], probe.flat, pivot, flat);
            beat_errors++;
          end
          window_label[windows_sent] = $sformatf("floor case: d%0d %08h, floor %08h (%s), flat %0b",
                                                 pivot_index + 1, pivot, floor_value, name, flat);
          send_window(values, floor_value, 6'(column));
          column = (column == 62) ? 0 : column + 1;
          floor_windows++;
        end
      end
    end
    wait_idle();
    $display("floor cases: %0d windows", floor_windows);

    // Reset in mid-traffic
    // Four windows are held in the solver by result_ready low when rst rises, so the queue holds places in more
    // than one context. After the reset one window goes through alone. From then on result_data, which follows
    // the head of the queue while result_valid is low, must show that window and nothing from before the reset.
    ready_percent = 0;
    for (int w = 0; w < 4; w++) begin
      make_window(WELL_CONDITIONED, values, floor_value);
      send_window(values, floor_value, 6'(w));
    end
    repeat (40) @(negedge clk);
    rst = 1'b1;
    repeat (3) @(negedge clk);
    windows_lost = expected.size() / 3;
    expected.delete();
    credits = CONTEXTS * WINDOWS;
    rst = 1'b0;
    ready_percent = 100;
    repeat (3) @(negedge clk);
    make_window(WELL_CONDITIONED, values, floor_value);
    after_reset = reference_window(values, floor_value);
    send_window(values, floor_value, 6'd0);
    wait_idle();
    stale_cycles = 0;
    for (int i = 0; i < 20; i++) begin
      @(negedge clk);
      if (result_data !== after_reset.beat_data[0] && result_data !== after_reset.beat_data[1]
          && result_data !== after_reset.beat_data[2]) begin
        stale_cycles++;
      end
    end
    if (windows_lost != 4 || stale_cycles != 0) begin
      $display("ERROR: reset with %0d windows held, then result_data not from the window after it in %0d cycles",
               windows_lost, stale_cycles);
      beat_errors++;
    end

    // Final checks
    if (credits != CONTEXTS * WINDOWS) begin
      $display("ERROR: %0d credits back of %0d", credits, CONTEXTS * WINDOWS);
      beat_errors++;
    end
    if (windows_done != windows_sent - windows_lost) begin
      $display("ERROR: %0d windows sent, %0d lost in a reset, %0d delivered", windows_sent, windows_lost,
               windows_done);
      beat_errors++;
    end
    $display("flat by d1 %0d, by d2 %0d, by d3 %0d, not flat %0d", flat_seen[0], flat_seen[1], flat_seen[2],
             flat_seen[3]);
    for (int k = 0; k < KINDS; k++) begin
      kind = kind_t'(k);
      $display("%s windows %0d", kind.name(), kind_seen[k]);
    end
    $display("reciprocal turns: %0d grants, %0d cycles with two or more asking, %0d with the last granted asking too",
             grants, contended_cycles, turn_tested);
    $display("reciprocal turns: %0d wrong grants", grant_errors);
    if (turn_tested == 0) begin
      $display("ERROR: no cycle tested the reciprocal turn");
      beat_errors++;
    end
    failed = failed + beat_errors + grant_errors;
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("glm_solver_tb failed");
    end
    $finish;
  end

  initial begin
    #20000000;
    $display("ERROR: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $error("glm_solver_tb timed out");
    $finish;
  end

endmodule
