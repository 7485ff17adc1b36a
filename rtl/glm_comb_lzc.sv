// Leading-zero count of a 40-bit value, 40 for zero
// We count within bytes and then pick the first nonzero byte, which keeps the depth at about that of a
// 5-input priority select after an 8-input one.
module glm_comb_lzc (
  input  logic [39:0] value,
  output logic [5:0]  leading_zeros
);

  logic [4:0] byte_nonzero;
  logic [2:0] byte_zeros [5];

  // per byte, byte 4 the most significant
  always_comb begin
    for (int b = 0; b < 5; b++) begin
      byte_nonzero[b] = |value[8*b +: 8];
      byte_zeros[b] = 3'd7;
      for (int i = 0; i < 8; i++) begin
        if (value[8*b + i]) begin
          byte_zeros[b] = 3'(7 - i);
        end
      end
    end
  end

  // first nonzero byte
  always_comb begin
    if (byte_nonzero[4]) begin
      leading_zeros = {3'd0, byte_zeros[4]};
    end else if (byte_nonzero[3]) begin
      leading_zeros = {3'd1, byte_zeros[3]};
    end else if (byte_nonzero[2]) begin
      leading_zeros = {3'd2, byte_zeros[2]};
    end else if (byte_nonzero[1]) begin
      leading_zeros = {3'd3, byte_zeros[1]};
    end else if (byte_nonzero[0]) begin
      leading_zeros = {3'd4, byte_zeros[0]};
    end else begin
      leading_zeros = 6'd40;
    end
  end

endmodule
