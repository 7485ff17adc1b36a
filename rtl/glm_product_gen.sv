// Product generator: the 21 terms of a beat, summed over its two pixels
// A 10x10 product does not fit one stage at the slow corner with margin, so the first stage forms each product as
// two 10x5 halves (second factor split at bit 5) and the channel sums. The second stage adds the four halves of a
// field, two per pixel, into the beat's term. The sideband follows the data through both stages.
module glm_product_gen (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         beat_valid,
  input  logic [119:0] beat_data,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [5:0]   beat_column,
  input  logic [3:0]   beat_line,
  input  logic [3:0]   beat_row,
  output logic         term_valid,
  output logic         term_first,
  output logic         term_last,
  output logic [5:0]   term_column,
  output logic [3:0]   term_line,
  output logic [3:0]   term_row,
  output logic [314:0] term_products,
  output logic [65:0]  term_channels
);

  // Channel pair of each product field, R0 to R2 as 0 to 2 and T0 to T2 as 3 to 5
  localparam int FirstChannel [15] = '{0, 0, 0, 1, 1, 2, 0, 0, 0, 1, 1, 1, 2, 2, 2};
  localparam int SecondChannel [15] = '{0, 1, 2, 1, 2, 2, 3, 4, 5, 3, 4, 5, 3, 4, 5};

  logic        gated_clk;
  logic        product_valid;
  logic        product_first;
  logic        product_last;
  logic [5:0]  product_column;
  logic [3:0]  product_line;
  logic [3:0]  product_row;
  logic [14:0] product_low [2][15];
  logic [14:0] product_high [2][15];
  logic [10:0] channel_sum [6];

  // Work gate
  glm_clock_gate u_gate (
    .clk         (clk),
    .enable      (beat_valid | product_valid | rst),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Valid pipe
  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      term_valid <= 1'b0;
    end else begin
      product_valid <= beat_valid;
      term_valid <= product_valid;
    end
  end

  // Sideband pipe
  always_ff @(posedge gated_clk) begin
    product_first <= beat_first;
    product_last <= beat_last;
    product_column <= beat_column;
    product_line <= beat_line;
    product_row <= beat_row;
    term_first <= product_first;
    term_last <= product_last;
    term_column <= product_column;
    term_line <= product_line;
    term_row <= product_row;
  end

  // Product halves per pixel
  for (genvar pixel = 0; pixel < 2; pixel++) begin : g_pixel
    for (genvar field = 0; field < 15; field++) begin : g_field
      logic [9:0] first_value;
      logic [9:0] second_value;

      assign first_value = beat_data[20 * FirstChannel[field] + 10 * pixel +: 10];
      assign second_value = beat_data[20 * SecondChannel[field] + 10 * pixel +: 10];

      always_ff @(posedge gated_clk) begin
        product_low[pixel][field] <= first_value * second_value[4:0];
        product_high[pixel][field] <= first_value * second_value[9:5];
      end
    end
  end

  // Channel sums
  for (genvar channel = 0; channel < 6; channel++) begin : g_channel
    always_ff @(posedge gated_clk) begin
      channel_sum[channel] <= {1'b0, beat_data[20 * channel +: 10]} + {1'b0, beat_data[20 * channel + 10 +: 10]};
    end

    always_ff @(posedge gated_clk) begin
      term_channels[11 * channel +: 11] <= channel_sum[channel];
    end
  end

  // Terms
  for (genvar field = 0; field < 15; field++) begin : g_sum
    always_ff @(posedge gated_clk) begin
      term_products[21 * field +: 21] <= {1'b0, product_high[0][field], 5'd0} + {6'd0, product_low[0][field]}
                                         + {1'b0, product_high[1][field], 5'd0} + {6'd0, product_low[1][field]};
    end
  end

endmodule
