// Line accumulators: the 21 line sums of a block column
// Each term is registered at the input together with its own copy of the clear bit, so the accumulator loop sees
// the clear as an AND on the feedback operand. The totals load on their own clock gate, opened by a registered
// term, and at the last beat of a block column the new sums go into holding registers on a second gate, so that
// no register of the datapath needs a feedback multiplexer. sum_valid follows the holding load by a cycle.
module glm_line_acc (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         term_valid,
  input  logic         term_first,
  input  logic         term_last,
  input  logic [5:0]   term_column,
  input  logic [3:0]   term_line,
  input  logic [3:0]   term_row,
  input  logic [314:0] term_products,
  input  logic [65:0]  term_channels,
  output logic         sum_valid,
  output logic [5:0]   sum_column,
  output logic [3:0]   sum_line,
  output logic [3:0]   sum_row,
  output logic [359:0] sum_products,
  output logic [83:0]  sum_channels
);

  localparam int Fields = 21;

  logic              gated_clk;
  logic              stage_valid;
  logic              stage_capture;
  logic              total_clk;
  logic              capture_clk;
  logic [Fields-1:0] field_clear;
  logic [5:0]        stage_column;
  logic [3:0]        stage_line;
  logic [3:0]        stage_row;

  // Work gate
  glm_clock_gate u_gate (
    .clk         (clk),
    .enable      (term_valid | stage_valid | rst),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Load gates of the totals and the holding registers
  glm_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (test_enable),
    .gated_clk   (total_clk)
  );

  glm_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (stage_capture),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  // Control, with a copy of the clear per accumulator
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_capture <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      stage_valid <= term_valid;
      stage_capture <= term_valid & term_last;
      sum_valid <= stage_capture;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      field_clear <= '0;
    end else begin
      field_clear <= {Fields{term_first}};
    end
  end

  // Sideband
  always_ff @(posedge gated_clk) begin
    stage_column <= term_column;
    stage_line <= term_line;
    stage_row <= term_row;
  end

  always_ff @(posedge capture_clk) begin
    sum_column <= stage_column;
    sum_line <= stage_line;
    sum_row <= stage_row;
  end

  // Product accumulators
  for (genvar field = 0; field < 15; field++) begin : g_product
    logic [20:0] term;
    logic [23:0] total;
    logic [23:0] feedback;
    logic [23:0] next_total;

    always_ff @(posedge gated_clk) begin
      term <= term_products[21 * field +: 21];
    end

    assign feedback = field_clear[field] ? 24'd0 : total;
    assign next_total = feedback + {3'd0, term};

    always_ff @(posedge total_clk) begin
      total <= next_total;
    end

    always_ff @(posedge capture_clk) begin
      sum_products[24 * field +: 24] <= next_total;
    end
  end

  // Channel accumulators
  for (genvar channel = 0; channel < 6; channel++) begin : g_channel
    logic [10:0] term;
    logic [13:0] total;
    logic [13:0] feedback;
    logic [13:0] next_total;

    always_ff @(posedge gated_clk) begin
      term <= term_channels[11 * channel +: 11];
    end

    assign feedback = field_clear[15 + channel] ? 14'd0 : total;
    assign next_total = feedback + {3'd0, term};

    always_ff @(posedge total_clk) begin
      total <= next_total;
    end

    always_ff @(posedge capture_clk) begin
      sum_channels[14 * channel +: 14] <= next_total;
    end
  end

endmodule
