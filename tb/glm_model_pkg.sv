// Reference model of Sardana-GLM, from the FP32 arithmetic to the swath rules
package glm_model_pkg;

  localparam int LINE_BEATS = 512;
  localparam int COLUMNS = 64;
  localparam int WINDOWS = 63;
  localparam int FIELDS = 21;
  localparam longint N = 1024;

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;
  localparam logic [31:0] POSITIVE_ZERO = 32'h0000_0000;
  localparam logic [31:0] FP_ONE = 32'h3F80_0000;

  // We keep the wide functions out of line, because Verilator otherwise
  // inlines their 600-bit arithmetic at every call and the build grows by
  // tens of megabytes.

  // The exact sum of F needs 556 bits: a product of two 24-bit significands
  // spans 2^-298 to 2^256. WIDE leaves room for the carry and the sign.
  localparam int WIDE = 600;
  localparam int WIDE_OFFSET = 300;
  typedef logic signed [WIDE-1:0] wide_t;

  typedef struct packed {
    logic        line_start;
    logic        swath_start;
    logic        swath_end;
    logic [119:0] data;
  } beat_t;

  typedef struct {
    logic [127:0] beat [3];
    logic         flat;
    logic [31:0]  pivot [3];
  } window_result_t;

  // FP32 helpers

  function automatic logic fp_is_nan(input logic [31:0] x);
    return x[30:23] == 8'hFF && x[22:0] != 0;
  endfunction

  function automatic logic fp_is_inf(input logic [31:0] x);
    return x[30:23] == 8'hFF && x[22:0] == 0;
  endfunction

  function automatic logic fp_is_zero(input logic [31:0] x);
    return x[30:23] == 8'h00;
  endfunction

  function automatic logic [31:0] fp_negate(input logic [31:0] x);
    return {~x[31], x[30:0]};
  endfunction

  // Significand with the hidden bit, zero for a zero operand
  function automatic logic [23:0] fp_significand(input logic [31:0] x);
    if (fp_is_zero(x)) begin
      return 24'd0;
    end
    return {1'b1, x[22:0]};
  endfunction

  // Exponent of the significand's last bit
  function automatic int fp_scale(input logic [31:0] x);
    return int'(x[30:23]) - 150;
  endfunction

  // Round magnitude * 2^scale to FP32, to nearest with ties to even, with an
  // unbounded exponent, then overflow to infinity and underflow to zero
  function automatic logic [31:0] fp_round(input logic sign, input wide_t magnitude, input int scale);
    /* verilator no_inline_task */
    int msb;
    int drop;
    int exponent;
    logic [24:0] kept;
    logic guard;
    logic sticky;
    wide_t mask;

    msb = -1;
    for (int i = WIDE - 1; i >= 0; i--) begin
      if (magnitude[i]) begin
        msb = i;
        break;
      end
    end
    if (msb < 0) begin
      return {sign, 31'd0};
    end

    if (msb > 23) begin
      drop = msb - 23;
      kept = 25'(magnitude >> drop);
      guard = magnitude[drop - 1];
      mask = (wide_t'(1) << (drop - 1)) - 1;
      sticky = (magnitude & mask) != 0;
    end else begin
      kept = 25'(magnitude << (23 - msb));
      guard = 1'b0;
      sticky = 1'b0;
    end
    exponent = msb + scale;

    if (guard && (sticky || kept[0])) begin
      kept = kept + 25'd1;
    end
    if (kept[24]) begin
      kept = kept >> 1;
      exponent = exponent + 1;
    end

    if (exponent >= 128) begin
      return {sign, 8'hFF, 23'd0};
    end
    if (exponent < -126) begin
      return {sign, 31'd0};
    end
    return {sign, 8'(exponent + 127), kept[22:0]};
  endfunction

  // F(a, b, c, d, e) = a + b*c + d*e with one rounding
  function automatic logic [31:0] fp_fused(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c,
                                           input logic [31:0] d, input logic [31:0] e);
    /* verilator no_inline_task */
    logic product1_sign;
    logic product2_sign;
    logic product1_inf;
    logic product2_inf;
    logic positive_inf;
    logic negative_inf;
    wide_t sum;
    wide_t term;

    if (fp_is_nan(a) || fp_is_nan(b) || fp_is_nan(c) || fp_is_nan(d) || fp_is_nan(e)) begin
      return QUIET_NAN;
    end
    if ((fp_is_inf(b) && fp_is_zero(c)) || (fp_is_zero(b) && fp_is_inf(c))) begin
      return QUIET_NAN;
    end
    if ((fp_is_inf(d) && fp_is_zero(e)) || (fp_is_zero(d) && fp_is_inf(e))) begin
      return QUIET_NAN;
    end

    // infinite terms
    product1_sign = b[31] ^ c[31];
    product2_sign = d[31] ^ e[31];
    product1_inf = fp_is_inf(b) || fp_is_inf(c);
    product2_inf = fp_is_inf(d) || fp_is_inf(e);
    positive_inf = (fp_is_inf(a) && !a[31]) || (product1_inf && !product1_sign) || (product2_inf && !product2_sign);
    negative_inf = (fp_is_inf(a) && a[31]) || (product1_inf && product1_sign) || (product2_inf && product2_sign);
    if (positive_inf && negative_inf) begin
      return QUIET_NAN;
    end
    if (positive_inf) begin
      return 32'h7F80_0000;
    end
    if (negative_inf) begin
      return 32'hFF80_0000;
    end

    // exact sum
    sum = '0;
    term = wide_t'(fp_significand(a)) << (fp_scale(a) + WIDE_OFFSET);
    sum = a[31] ? sum - term : sum + term;
    term = wide_t'(48'(fp_significand(b)) * 48'(fp_significand(c))) << (fp_scale(b) + fp_scale(c) + WIDE_OFFSET);
    sum = product1_sign ? sum - term : sum + term;
    term = wide_t'(48'(fp_significand(d)) * 48'(fp_significand(e))) << (fp_scale(d) + fp_scale(e) + WIDE_OFFSET);
    sum = product2_sign ? sum - term : sum + term;

    if (sum == 0) begin
      if (fp_is_zero(a) && a[31] && (fp_is_zero(b) || fp_is_zero(c)) && product1_sign &&
          (fp_is_zero(d) || fp_is_zero(e)) && product2_sign) begin
        return 32'h8000_0000;
      end
      return POSITIVE_ZERO;
    end
    if (sum < 0) begin
      return fp_round(1'b1, -sum, -WIDE_OFFSET);
    end
    return fp_round(1'b0, sum, -WIDE_OFFSET);
  endfunction

  // R(x) = 1/x with one rounding
  function automatic logic [31:0] fp_reciprocal(input logic [31:0] x);
    /* verilator no_inline_task */
    longint unsigned quotient;
    longint unsigned remainder;
    longint unsigned significand;
    wide_t magnitude;

    if (fp_is_nan(x)) begin
      return QUIET_NAN;
    end
    if (fp_is_zero(x)) begin
      return {x[31], 8'hFF, 23'd0};
    end
    if (fp_is_inf(x)) begin
      return {x[31], 31'd0};
    end

    // 2^62 / significand keeps 39 bits, and the remainder folds into a sticky bit
    significand = longint'(fp_significand(x));
    quotient = (64'd1 << 62) / significand;
    remainder = (64'd1 << 62) % significand;
    magnitude = (wide_t'(quotient) << 1) | wide_t'(remainder != 0);
    return fp_round(x[31], magnitude, -62 - fp_scale(x) - 1);
  endfunction

  // value * 2^scale, for the covariances (scale 0) and the means (scale -10)
  function automatic logic [31:0] fp_from_integer(input longint value, input int scale);
    if (value == 0) begin
      return POSITIVE_ZERO;
    end
    if (value < 0) begin
      return fp_round(1'b1, wide_t'(-value), scale);
    end
    return fp_round(1'b0, wide_t'(value), scale);
  endfunction

  // True when d is not a positive normal number or lies below the floor
  function automatic logic pivot_is_flat(input logic [31:0] pivot, input logic [31:0] floor);
    if (pivot[31] || pivot[30:23] == 8'h00 || pivot[30:23] == 8'hFF) begin
      return 1'b1;
    end
    if (fp_is_nan(floor) || floor[31]) begin
      return 1'b0;
    end
    return pivot[30:0] < floor[30:0];
  endfunction

  // Window solver

  // sums: the 21 window sums in term order (R0R0, R0R1, R0R2, R1R1, R1R2, R2R2,
  // RiTk at 6 + 3i + k, then R0, R1, R2, T0, T1, T2)
  function automatic window_result_t solve_window(input longint sums [FIELDS], input logic [31:0] floor);
    /* verilator no_inline_task */
    window_result_t result;
    logic [31:0] c11, c21, c22, c31, c32, c33;
    logic [31:0] b [3][3];
    logic [31:0] mean_r [3];
    logic [31:0] mean_t [3];
    logic [31:0] flat_offset [3];
    logic [31:0] r1, r2, r3, l21, l31, l32, d2, d3, e32;
    logic [31:0] y2, y3, x1, x2, x3, u, offset;

    c11 = fp_from_integer(N * sums[0] - sums[15] * sums[15], 0);
    c21 = fp_from_integer(N * sums[1] - sums[15] * sums[16], 0);
    c22 = fp_from_integer(N * sums[3] - sums[16] * sums[16], 0);
    c31 = fp_from_integer(N * sums[2] - sums[15] * sums[17], 0);
    c32 = fp_from_integer(N * sums[4] - sums[16] * sums[17], 0);
    c33 = fp_from_integer(N * sums[5] - sums[17] * sums[17], 0);
    for (int i = 0; i < 3; i++) begin
      for (int k = 0; k < 3; k++) begin
        b[i][k] = fp_from_integer(N * sums[6 + 3 * i + k] - sums[15 + i] * sums[18 + k], 0);
      end
      mean_r[i] = fp_from_integer(sums[15 + i], -10);
      mean_t[i] = fp_from_integer(sums[18 + i], -10);
      flat_offset[i] = fp_from_integer(sums[18 + i] - sums[15 + i], -10);
    end

    // factorization
    r1 = fp_reciprocal(c11);
    l21 = fp_fused(POSITIVE_ZERO, c21, r1, POSITIVE_ZERO, POSITIVE_ZERO);
    l31 = fp_fused(POSITIVE_ZERO, c31, r1, POSITIVE_ZERO, POSITIVE_ZERO);
    d2 = fp_fused(c22, fp_negate(l21), c21, POSITIVE_ZERO, POSITIVE_ZERO);
    r2 = fp_reciprocal(d2);
    e32 = fp_fused(c32, fp_negate(l21), c31, POSITIVE_ZERO, POSITIVE_ZERO);
    l32 = fp_fused(POSITIVE_ZERO, e32, r2, POSITIVE_ZERO, POSITIVE_ZERO);
    d3 = fp_fused(c33, fp_negate(l31), c31, fp_negate(l32), e32);
    r3 = fp_reciprocal(d3);

    result.pivot[0] = c11;
    result.pivot[1] = d2;
    result.pivot[2] = d3;
    result.flat = pivot_is_flat(c11, floor) || pivot_is_flat(d2, floor) || pivot_is_flat(d3, floor);

    // each test channel
    for (int k = 0; k < 3; k++) begin
      y2 = fp_fused(b[1][k], fp_negate(l21), b[0][k], POSITIVE_ZERO, POSITIVE_ZERO);
      y3 = fp_fused(b[2][k], fp_negate(l31), b[0][k], fp_negate(l32), y2);
      x3 = fp_fused(POSITIVE_ZERO, y3, r3, POSITIVE_ZERO, POSITIVE_ZERO);
      x2 = fp_fused(POSITIVE_ZERO, y2, r2, fp_negate(l32), x3);
      u = fp_fused(POSITIVE_ZERO, b[0][k], r1, fp_negate(l21), x2);
      x1 = fp_fused(u, fp_negate(l31), x3, POSITIVE_ZERO, POSITIVE_ZERO);
      offset = fp_fused(mean_t[k], fp_negate(x1), mean_r[0], fp_negate(x2), mean_r[1]);
      offset = fp_fused(offset, fp_negate(x3), mean_r[2], POSITIVE_ZERO, POSITIVE_ZERO);
      if (result.flat) begin
        result.beat[k] = {flat_offset[k],
                          (k == 2) ? FP_ONE : POSITIVE_ZERO,
                          (k == 1) ? FP_ONE : POSITIVE_ZERO,
                          (k == 0) ? FP_ONE : POSITIVE_ZERO};
      end else begin
        result.beat[k] = {offset, x3, x2, x1};
      end
    end
    return result;
  endfunction

  // Pixel arithmetic

  function automatic int pixel_of(input logic [119:0] data, input int channel, input int pixel);
    return int'(data[20 * channel + 10 * pixel +: 10]);
  endfunction

  // Window row: the 63 windows of two block rows of one swath
  class glm_window_row;
    int swath;
    int row;
    logic [31:0] floor;
    // windows 0 to usable - 1 may be delivered, the rest must be dropped
    int usable;
    window_result_t window [WINDOWS];

    function new(int swath_number, int row_number, logic [31:0] row_floor);
      swath = swath_number;
      row = row_number;
      floor = row_floor;
      usable = WINDOWS;
    endfunction
  endclass

  // Swath-level model: marker rules, block rows, window rows and counters
  class glm_stream_model;
    typedef enum int {SWATH_NONE, SWATH_ACTIVE, SWATH_IGNORED, SWATH_ABANDONED} swath_state_t;

    swath_state_t swath_state;
    logic line_open;
    int line_beats;
    logic stray_armed;
    int swath_number;
    int swath_lines;
    int row_line;
    int block_row;
    logic [31:0] swath_floor;
    logic previous_valid;
    longint previous_sums [COLUMNS][FIELDS];
    longint current_sums [COLUMNS][FIELDS];
    glm_window_row pending_row;

    int marker_errors;
    int lines_discarded;
    int swaths;
    int lines_taken;
    glm_window_row rows [$];

    function new();
      swath_number = 0;
      reset();
    endfunction

    // pix_rst_n: a row in progress keeps only its complete columns, and the
    // rows already announced stay in the queue for the caller
    function void pix_reset();
      if (line_open && swath_state == SWATH_ACTIVE) begin
        finish_row(line_beats / 8);
      end
      reset();
    endfunction

    function void reset();
      swath_state = SWATH_NONE;
      line_open = 1'b0;
      line_beats = 0;
      stray_armed = 1'b1;
      swath_lines = 0;
      row_line = 0;
      block_row = 0;
      previous_valid = 1'b0;
      pending_row = null;
      marker_errors = 0;
      lines_discarded = 0;
      swaths = 0;
      lines_taken = 0;
    endfunction

    // Add one beat's two pixels to the sums of its block column
    function void accumulate(int column, logic [119:0] data);
      longint v [6];
      for (int p = 0; p < 2; p++) begin
        for (int j = 0; j < 6; j++) begin
          v[j] = longint'(pixel_of(data, j, p));
        end
        current_sums[column][0] += v[0] * v[0];
        current_sums[column][1] += v[0] * v[1];
        current_sums[column][2] += v[0] * v[2];
        current_sums[column][3] += v[1] * v[1];
        current_sums[column][4] += v[1] * v[2];
        current_sums[column][5] += v[2] * v[2];
        for (int i = 0; i < 3; i++) begin
          for (int k = 0; k < 3; k++) begin
            current_sums[column][6 + 3 * i + k] += v[i] * v[3 + k];
          end
        end
        for (int j = 0; j < 6; j++) begin
          current_sums[column][15 + j] += v[j];
        end
      end
    endfunction

    function void finish_row(int complete_columns);
      longint sums [FIELDS];
      if (pending_row == null) begin
        return;
      end
      // window c needs columns c and c + 1
      pending_row.usable = (complete_columns >= 2) ? complete_columns - 1 : 0;
      for (int c = 0; c < WINDOWS; c++) begin
        for (int f = 0; f < FIELDS; f++) begin
          sums[f] = previous_sums[c][f] + previous_sums[c + 1][f] + current_sums[c][f] + current_sums[c + 1][f];
        end
        pending_row.window[c] = solve_window(sums, pending_row.floor);
      end
      pending_row = null;
    endfunction

    // swath end at pix_swath_end or at the next swath start
    function void end_swath();
      if (swath_state == SWATH_ACTIVE) begin
        swaths++;
        lines_discarded += row_line;
      end
      swath_state = SWATH_NONE;
      previous_valid = 1'b0;
      row_line = 0;
    endfunction

    // line cut short by a line start
    function void short_line();
      marker_errors++;
      if (swath_state == SWATH_ACTIVE) begin
        lines_discarded += row_line + 1;
        finish_row(line_beats / 8);
        previous_valid = 1'b0;
        row_line = 0;
        swath_state = SWATH_ABANDONED;
      end else if (swath_state == SWATH_IGNORED) begin
        swath_state = SWATH_ABANDONED;
      end
      line_open = 1'b0;
    endfunction

    function void open_line();
      line_open = 1'b1;
      line_beats = 0;
      if (swath_state != SWATH_ACTIVE) begin
        lines_discarded++;
        return;
      end
      lines_taken++;
      if (row_line == 0) begin
        for (int c = 0; c < COLUMNS; c++) begin
          for (int f = 0; f < FIELDS; f++) begin
            current_sums[c][f] = 0;
          end
        end
      end
      if (row_line == 15 && previous_valid) begin
        pending_row = new(swath_number, block_row - 1, swath_floor);
        rows.push_back(pending_row);
      end
    endfunction

    function void close_line();
      line_open = 1'b0;
      stray_armed = 1'b1;
      if (swath_state != SWATH_ACTIVE) begin
        return;
      end
      swath_lines++;
      row_line++;
      if (row_line == 16) begin
        row_line = 0;
        finish_row(COLUMNS);
        previous_sums = current_sums;
        previous_valid = 1'b1;
        block_row++;
      end
    endfunction

    // One beat with pix_valid high; enable and floor are the configuration in force
    function void beat(beat_t b, logic enable, logic [31:0] floor);
      logic swath_start;
      swath_start = b.swath_start;

      // rule 1
      if (swath_start && !b.line_start) begin
        marker_errors++;
        swath_start = 1'b0;
      end

      if (b.line_start) begin
        // rule 2
        if (line_open) begin
          short_line();
        end
        // rule 3
        if (swath_start) begin
          if (swath_state == SWATH_ACTIVE || swath_state == SWATH_IGNORED) begin
            end_swath();
          end
          swath_number++;
          swath_state = enable ? SWATH_ACTIVE : SWATH_IGNORED;
          swath_floor = floor;
          swath_lines = 0;
          row_line = 0;
          block_row = 0;
          previous_valid = 1'b0;
        end
        // rule 4
        open_line();
      end

      // rules 5 and 6
      if (line_open) begin
        if (swath_state == SWATH_ACTIVE) begin
          accumulate(line_beats / 8, b.data);
        end
        line_beats++;
        if (line_beats == LINE_BEATS) begin
          close_line();
          // rule 7
          if (b.swath_end) begin
            if (swath_state == SWATH_ACTIVE || swath_state == SWATH_IGNORED) begin
              end_swath();
            end else begin
              marker_errors++;
            end
          end
        end else if (b.swath_end) begin
          marker_errors++;
        end
      end else begin
        if (stray_armed) begin
          marker_errors++;
          stray_armed = 1'b0;
        end
        if (b.swath_end) begin
          marker_errors++;
        end
      end
    endfunction
  endclass

endpackage
