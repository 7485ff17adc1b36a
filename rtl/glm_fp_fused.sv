// Fused FP32 sum a + b*c + d*e with a single rounding (nearest even) and flush-to-zero, one operation
// per cycle. The exact terms are aligned to the largest one in a 102-bit two's-complement window, added,
// normalized and rounded in five stages. The window's lowest bit stands for whatever was cut off below it,
// and two cases of cancellation are handled apart to keep the result exact (see the alignment stage).
module glm_fp_fused
  import glm_fp_pkg::*;
#(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 in_valid,
  input  logic [31:0]          a,
  input  logic [31:0]          b,
  input  logic [31:0]          c,
  input  logic [31:0]          d,
  input  logic [31:0]          e,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [31:0]          result,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam int LATENCY = FUSED_LATENCY;

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  function automatic logic [4:0] significand_trailing_zeros(input logic [23:0] value);
    significand_trailing_zeros = 5'd23;
    for (int i = 22; i >= 0; i--) begin
      if (value[i]) begin
        significand_trailing_zeros = 5'(i);
      end
    end
  endfunction

  function automatic logic [6:0] leading_zeros(input logic [100:0] value);
    leading_zeros = 7'd101;
    for (int i = 0; i <= 100; i++) begin
      if (value[i]) begin
        leading_zeros = 7'(100 - i);
      end
    end
  endfunction

  function automatic logic [6:0] trailing_zeros(input logic [101:0] value);
    trailing_zeros = 7'd102;
    for (int i = 101; i >= 0; i--) begin
      if (value[i]) begin
        trailing_zeros = 7'(i);
      end
    end
  endfunction

  // A product rounded alone, for the bypass; top is its exponent-field sum plus one.
  function automatic logic [31:0] round_product(input logic [47:0] value,
                                                input logic [9:0]  top,
                                                input logic [5:0]  trailing,
                                                input logic        sign);
    logic        high;
    logic [23:0] kept;
    logic        round_bit;
    logic        sticky;
    logic        increment;
    logic [24:0] rounded;
    logic [9:0]  biased;
    high = value[47];
    kept = high ? value[47:24] : value[46:23];
    round_bit = high ? value[23] : value[22];
    sticky = high ? (trailing < 6'd23) : (trailing < 6'd22);
    increment = round_bit & (sticky | kept[0]);
    rounded = {1'b0, kept} + 25'(increment);
    biased = top + 10'(rounded[24]) - 10'(!high);
    if (biased >= 10'd382) begin
      round_product = {sign, 8'hFF, 23'd0};
    end else if (biased <= 10'd127) begin
      round_product = {sign, 31'd0};
    end else begin
      round_product = {sign, 8'(biased - 10'd127), rounded[22:0]};
    end
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Stage 1: decode, products, anchor

  logic [31:0] operand [5];
  logic [4:0]  operand_zero;
  logic [4:0]  operand_inf;
  logic [4:0]  operand_nan;
  logic [23:0] significand [5];
  logic [4:0]  significand_trailing [5];

  assign operand[0] = a;
  assign operand[1] = b;
  assign operand[2] = c;
  assign operand[3] = d;
  assign operand[4] = e;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      operand_zero[i] = operand[i][30:23] == 8'd0;
      operand_inf[i] = operand[i][30:23] == 8'hFF && operand[i][22:0] == 23'd0;
      operand_nan[i] = operand[i][30:23] == 8'hFF && operand[i][22:0] != 23'd0;
      significand[i] = operand_zero[i] ? 24'd0 : {1'b1, operand[i][22:0]};
      significand_trailing[i] = significand_trailing_zeros(significand[i]);
    end
  end

  // Terms: 0 is a, 1 is b*c, 2 is d*e
  logic [2:0]  term_sign;
  logic [2:0]  term_zero;
  logic [2:0]  term_inf;
  logic [1:0]  product_invalid;
  logic [9:0]  term_top [3];
  logic [5:0]  term_trailing [3];
  logic [47:0] product [2];

  assign term_sign[0] = a[31];
  assign term_sign[1] = b[31] ^ c[31];
  assign term_sign[2] = d[31] ^ e[31];
  assign term_zero[0] = operand_zero[0];
  assign term_zero[1] = operand_zero[1] | operand_zero[2];
  assign term_zero[2] = operand_zero[3] | operand_zero[4];
  assign term_inf[0] = operand_inf[0];
  assign term_inf[1] = operand_inf[1] | operand_inf[2];
  assign term_inf[2] = operand_inf[3] | operand_inf[4];
  assign product_invalid[0] = (operand_inf[1] & operand_zero[2]) | (operand_zero[1] & operand_inf[2]);
  assign product_invalid[1] = (operand_inf[3] & operand_zero[4]) | (operand_zero[3] & operand_inf[4]);

  assign product[0] = significand[1] * significand[2];
  assign product[1] = significand[3] * significand[4];

  // Term tops sit on one scale: a bit-47 weight of 2^(top-254), zero terms at 0
  assign term_top[0] = term_zero[0] ? 10'd0 : {2'd0, a[30:23]} + 10'd127;
  assign term_top[1] = term_zero[1] ? 10'd0 : {2'd0, b[30:23]} + {2'd0, c[30:23]} + 10'd1;
  assign term_top[2] = term_zero[2] ? 10'd0 : {2'd0, d[30:23]} + {2'd0, e[30:23]} + 10'd1;
  assign term_trailing[0] = {1'b0, significand_trailing[0]} + 6'd24;
  assign term_trailing[1] = {1'b0, significand_trailing[1]} + {1'b0, significand_trailing[2]};
  assign term_trailing[2] = {1'b0, significand_trailing[3]} + {1'b0, significand_trailing[4]};

  // Special results
  logic infinite_positive;
  logic infinite_negative;
  logic special_nan;

  assign infinite_positive = |(term_inf & ~term_sign);
  assign infinite_negative = |(term_inf & term_sign);
  assign special_nan = (|operand_nan) | (|product_invalid) | (infinite_positive & infinite_negative);

  // Anchor at the largest top
  logic       first_over_second;
  logic       first_over_third;
  logic       second_over_third;
  logic [2:0] largest;
  logic [9:0] anchor;
  logic [9:0] distance [3];
  logic [2:0] near;
  logic [6:0] shift [3];
  logic [2:0] sticky;

  assign first_over_second = term_top[0] >= term_top[1];
  assign first_over_third = term_top[0] >= term_top[2];
  assign second_over_third = term_top[1] >= term_top[2];
  assign largest[0] = first_over_second & first_over_third;
  assign largest[1] = !first_over_second & second_over_third;
  assign largest[2] = !largest[0] & !largest[1];
  assign anchor = largest[0] ? term_top[0] : (largest[1] ? term_top[1] : term_top[2]);

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      distance[i] = anchor - term_top[i];
      near[i] = distance[i] < 10'd51;
      shift[i] = distance[i] >= 10'd98 ? 7'd98 : distance[i][6:0];
      sticky[i] = !term_zero[i] && distance[i] >= 10'(term_trailing[i]) + 10'd51;
    end
  end

  // Top relations of the pairs (0,1), (0,2), (1,2)
  logic [10:0] pair_difference [3];
  logic [2:0]  pair_above;
  logic [2:0]  pair_below;
  logic [2:0]  pair_first_leads;
  logic [2:0]  pair_second_leads;

  assign pair_difference[0] = {1'b0, term_top[0]} - {1'b0, term_top[1]};
  assign pair_difference[1] = {1'b0, term_top[0]} - {1'b0, term_top[2]};
  assign pair_difference[2] = {1'b0, term_top[1]} - {1'b0, term_top[2]};

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      pair_above[p] = !pair_difference[p][10] && pair_difference[p] >= 11'd2;
      pair_below[p] = pair_difference[p][10] && pair_difference[p] <= 11'h7FE;
      pair_first_leads[p] = pair_difference[p] == 11'd1;
      pair_second_leads[p] = pair_difference[p] == 11'h7FF;
    end
  end

  logic [23:0]          mul_addend;
  logic [7:0]           mul_addend_exponent;
  logic [47:0]          mul_product [2];
  logic [9:0]           mul_product_top [2];
  logic [5:0]           mul_product_trailing [2];
  logic [2:0]           mul_sign;
  logic [2:0]           mul_zero;
  logic [2:0]           mul_largest;
  logic                 mul_far_pair;
  logic [9:0]           mul_anchor;
  logic [6:0]           mul_shift [3];
  logic [2:0]           mul_sticky;
  logic [2:0]           mul_pair_above;
  logic [2:0]           mul_pair_below;
  logic [2:0]           mul_pair_first_leads;
  logic [2:0]           mul_pair_second_leads;
  logic                 mul_nan;
  logic                 mul_inf;
  logic                 mul_inf_sign;
  logic                 mul_all_zero;
  logic                 mul_zero_sign;

  always_ff @(posedge clk) begin
    mul_addend <= significand[0];
    mul_addend_exponent <= a[30:23];
    mul_product[0] <= product[0];
    mul_product[1] <= product[1];
    mul_product_top[0] <= term_top[1];
    mul_product_top[1] <= term_top[2];
    mul_product_trailing[0] <= term_trailing[1];
    mul_product_trailing[1] <= term_trailing[2];
    mul_sign <= term_sign;
    mul_zero <= term_zero;
    mul_largest <= largest;
    mul_far_pair <= near == largest;
    mul_anchor <= anchor;
    mul_shift <= shift;
    mul_sticky <= sticky;
    mul_pair_above <= pair_above;
    mul_pair_below <= pair_below;
    mul_pair_first_leads <= pair_first_leads;
    mul_pair_second_leads <= pair_second_leads;
    mul_nan <= special_nan;
    mul_inf <= infinite_positive | infinite_negative;
    mul_inf_sign <= infinite_negative;
    mul_all_zero <= &term_zero;
    mul_zero_sign <= &term_sign;
  end

  // ---------------------------------------------------------------------------------------------
  // Stage 2: alignment, pair compares, bypass
  //
  // Window bit j weighs 2^(anchor-352+j), and bit 0 stands for the rest of a term that was cut off.

  logic [47:0]  term_significand [3];
  logic [145:0] shifted [3];
  logic [98:0]  aligned [3];

  assign term_significand[0] = {mul_addend, 24'd0};
  assign term_significand[1] = mul_product[0];
  assign term_significand[2] = mul_product[1];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      shifted[i] = {term_significand[i], 98'd0} >> mul_shift[i];
      aligned[i] = {shifted[i][145:48], mul_sticky[i]};
    end
  end

  logic [1:0]  pair_first_index [3];
  logic [1:0]  pair_second_index [3];
  logic [48:0] compare_first [3];
  logic [48:0] compare_second [3];
  logic [2:0]  pair_greater;
  logic [2:0]  pair_equal;
  logic [2:0]  pair_cancel;

  assign pair_first_index[0] = 2'd0;
  assign pair_second_index[0] = 2'd1;
  assign pair_first_index[1] = 2'd0;
  assign pair_second_index[1] = 2'd2;
  assign pair_first_index[2] = 2'd1;
  assign pair_second_index[2] = 2'd2;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      compare_first[p] = mul_pair_first_leads[p] ? {term_significand[pair_first_index[p]], 1'b0}
                                                 : {1'b0, term_significand[pair_first_index[p]]};
      compare_second[p] = mul_pair_second_leads[p] ? {term_significand[pair_second_index[p]], 1'b0}
                                                   : {1'b0, term_significand[pair_second_index[p]]};
      pair_greater[p] = mul_pair_above[p] | (!mul_pair_below[p] & (compare_first[p] > compare_second[p]));
      pair_equal[p] = !mul_pair_above[p] & !mul_pair_below[p] & (compare_first[p] == compare_second[p]);
      pair_cancel[p] = pair_equal[p]
                       & (mul_sign[pair_first_index[p]] != mul_sign[pair_second_index[p]])
                       & !mul_zero[pair_first_index[p]];
    end
  end

  // An exact cancellation of two terms leaves the third, which may lie below the window, so we round
  // it alone here. Otherwise two close terms add up to at least 2^-49 of the anchor while a cut third
  // term is below 2^-50, which leaves the round bit well above window bit 0.
  logic [31:0] addend_word;
  logic [31:0] product_word [2];
  logic        bypass;
  logic [31:0] bypass_word;

  assign addend_word = mul_zero[0] ? 32'd0 : {mul_sign[0], mul_addend_exponent, mul_addend[22:0]};
  assign product_word[0] = mul_zero[1] ? 32'd0 : round_product(mul_product[0], mul_product_top[0],
                                                               mul_product_trailing[0], mul_sign[1]);
  assign product_word[1] = mul_zero[2] ? 32'd0 : round_product(mul_product[1], mul_product_top[1],
                                                               mul_product_trailing[1], mul_sign[2]);
  assign bypass = |pair_cancel;
  assign bypass_word = pair_cancel[2] ? addend_word : (pair_cancel[1] ? product_word[0] : product_word[1]);

  // When both smaller terms are 51 or more below the anchor, their sum is under half a unit of the
  // largest term's last bit, so only its sign and whether it is zero reach the window, as +-1 in bit 0.
  // Tops within one need the exact magnitude compare to give that sign.
  logic [2:0] rest_first;
  logic       rest_first_sign;
  logic       rest_second_sign;
  logic       rest_both_zero;
  logic       rest_greater;
  logic       rest_equal;
  logic       largest_sign;
  logic       rest_sign;
  logic       rest_nonzero;

  always_comb begin
    if (mul_largest[0]) begin
      rest_first = 3'b010;
      rest_first_sign = mul_sign[1];
      rest_second_sign = mul_sign[2];
      rest_both_zero = mul_zero[1] & mul_zero[2];
      rest_greater = pair_greater[2];
      rest_equal = pair_equal[2];
    end else if (mul_largest[1]) begin
      rest_first = 3'b001;
      rest_first_sign = mul_sign[0];
      rest_second_sign = mul_sign[2];
      rest_both_zero = mul_zero[0] & mul_zero[2];
      rest_greater = pair_greater[1];
      rest_equal = pair_equal[1];
    end else begin
      rest_first = 3'b001;
      rest_first_sign = mul_sign[0];
      rest_second_sign = mul_sign[1];
      rest_both_zero = mul_zero[0] & mul_zero[1];
      rest_greater = pair_greater[0];
      rest_equal = pair_equal[0];
    end
  end

  assign largest_sign = |(mul_largest & mul_sign);
  assign rest_sign = rest_greater ? rest_first_sign : rest_second_sign;
  assign rest_nonzero = (rest_first_sign == rest_second_sign) ? !rest_both_zero : !rest_equal;

  // Window terms as magnitudes, negated relative to the largest term
  logic [98:0] window_term [3];
  logic [2:0]  window_negate;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      if (mul_far_pair && !mul_largest[i]) begin
        if (rest_first[i]) begin
          window_term[i] = {98'd0, rest_nonzero};
          window_negate[i] = rest_nonzero & (rest_sign ^ largest_sign);
        end else begin
          window_term[i] = 99'd0;
          window_negate[i] = 1'b0;
        end
      end else begin
        window_term[i] = aligned[i];
        window_negate[i] = mul_sign[i] ^ largest_sign;
      end
    end
  end

  logic [98:0]          align_term [3];
  logic [2:0]           align_negate;
  logic [9:0]           align_anchor;
  logic                 align_sign;
  logic                 align_bypass;
  logic [31:0]          align_bypass_word;
  logic                 align_nan;
  logic                 align_inf;
  logic                 align_inf_sign;
  logic                 align_all_zero;
  logic                 align_zero_sign;

  always_ff @(posedge clk) begin
    align_term <= window_term;
    align_negate <= window_negate;
    align_anchor <= mul_anchor;
    align_sign <= largest_sign;
    align_bypass <= bypass;
    align_bypass_word <= bypass_word;
    align_nan <= mul_nan;
    align_inf <= mul_inf;
    align_inf_sign <= mul_inf_sign;
    align_all_zero <= mul_all_zero;
    align_zero_sign <= mul_zero_sign;
  end

  // ---------------------------------------------------------------------------------------------
  // Stage 3: three-term add

  logic [101:0] window_addend [3];
  logic [101:0] window_sum;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      window_addend[i] = {3'd0, align_term[i]} ^ {102{align_negate[i]}};
    end
  end

  assign window_sum = window_addend[0] + window_addend[1] + window_addend[2]
                      + 102'(align_negate[0]) + 102'(align_negate[1]) + 102'(align_negate[2]);

  logic [101:0]         add_sum;
  logic [9:0]           add_anchor;
  logic                 add_sign;
  logic                 add_bypass;
  logic [31:0]          add_bypass_word;
  logic                 add_nan;
  logic                 add_inf;
  logic                 add_inf_sign;
  logic                 add_all_zero;
  logic                 add_zero_sign;

  always_ff @(posedge clk) begin
    add_sum <= window_sum;
    add_anchor <= align_anchor;
    add_sign <= align_sign;
    add_bypass <= align_bypass;
    add_bypass_word <= align_bypass_word;
    add_nan <= align_nan;
    add_inf <= align_inf;
    add_inf_sign <= align_inf_sign;
    add_all_zero <= align_all_zero;
    add_zero_sign <= align_zero_sign;
  end

  // ---------------------------------------------------------------------------------------------
  // Stage 4: normalize
  //
  // A negative sum is normalized as its ones' complement, and the missing +1 is taken up by the
  // rounding below. The rest under the round bit is then all ones exactly when the sum's bits under
  // it are all zeros, which the sum of trailing and leading zero counts tells without the shifter.

  logic         sum_negative;
  logic [100:0] sum_ones;
  logic [6:0]   sum_leading;
  logic [6:0]   sum_trailing;
  logic [100:0] sum_normalized;
  logic         rest_low;
  logic [10:0]  sum_exponent;

  assign sum_negative = add_sum[101];
  assign sum_ones = add_sum[100:0] ^ {101{sum_negative}};
  assign sum_leading = leading_zeros(sum_ones);
  assign sum_trailing = trailing_zeros(add_sum);
  assign sum_normalized = (add_sum[100:0] << sum_leading) ^ {101{sum_negative}};
  assign rest_low = {1'b0, sum_trailing} + {1'b0, sum_leading} < 8'd76;
  assign sum_exponent = 11'(add_anchor) - 11'd125 - 11'(sum_leading);

  logic [24:0]          norm_significand;
  logic                 norm_negative;
  logic                 norm_rest_low;
  logic [10:0]          norm_exponent;
  logic                 norm_sign;
  logic                 norm_zero;
  logic                 norm_bypass;
  logic [31:0]          norm_bypass_word;
  logic                 norm_nan;
  logic                 norm_inf;
  logic                 norm_inf_sign;
  logic                 norm_all_zero;
  logic                 norm_zero_sign;

  always_ff @(posedge clk) begin
    norm_significand <= sum_normalized[100:76];
    norm_negative <= sum_negative;
    norm_rest_low <= rest_low;
    norm_exponent <= sum_exponent;
    norm_sign <= add_sign ^ sum_negative;
    norm_zero <= add_sum == 102'd0;
    norm_bypass <= add_bypass;
    norm_bypass_word <= add_bypass_word;
    norm_nan <= add_nan;
    norm_inf <= add_inf;
    norm_inf_sign <= add_inf_sign;
    norm_all_zero <= add_all_zero;
    norm_zero_sign <= add_zero_sign;
  end

  // ---------------------------------------------------------------------------------------------
  // Stage 5: round and pack

  logic [23:0] kept;
  logic        round_bit;
  logic        increment;
  logic [24:0] rounded;
  logic [10:0] rounded_exponent;
  logic        overflow;
  logic        underflow;
  logic [31:0] final_word;

  assign kept = norm_significand[24:1];
  assign round_bit = norm_significand[0];
  assign increment = norm_negative ? (round_bit | (!norm_rest_low & kept[0]))
                                   : (round_bit & (norm_rest_low | kept[0]));
  assign rounded = {1'b0, kept} + 25'(increment);
  assign rounded_exponent = norm_exponent + 11'(rounded[24]);
  assign overflow = !rounded_exponent[10] && rounded_exponent[9:0] >= 10'd255;
  assign underflow = rounded_exponent[10] || rounded_exponent == 11'd0;

  always_comb begin
    if (norm_nan) begin
      final_word = QUIET_NAN;
    end else if (norm_inf) begin
      final_word = {norm_inf_sign, 8'hFF, 23'd0};
    end else if (norm_all_zero) begin
      final_word = {norm_zero_sign, 31'd0};
    end else if (norm_bypass) begin
      final_word = norm_bypass_word;
    end else if (norm_zero) begin
      final_word = 32'd0;
    end else if (overflow) begin
      final_word = {norm_sign, 8'hFF, 23'd0};
    end else if (underflow) begin
      final_word = {norm_sign, 31'd0};
    end else begin
      final_word = {norm_sign, rounded_exponent[7:0], rounded[22:0]};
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
