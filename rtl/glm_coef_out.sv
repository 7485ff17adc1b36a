// Coefficient output: 16-beat FIFO in front of the coef_* stream
// Result beats are written into a 16-entry store and move to the registered coef_* outputs. coef_ready only
// steers the output register load, the pointers and result_ready, since it arrives late from the comparator.
module glm_coef_out #(
  parameter int DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic         result_valid,
  output logic         result_ready,
  input  logic [127:0] result_data,
  input  logic [1:0]   result_channel,
  input  logic [5:0]   result_window,
  input  logic         result_last,
  input  logic         result_flat,

  output logic         coef_valid,
  input  logic         coef_ready,
  output logic [127:0] coef_data,
  output logic [1:0]   coef_channel,
  output logic [5:0]   coef_window,
  output logic         coef_last,
  output logic         coef_flat,

  output logic         window_done,
  output logic         flat_done,
  output logic         busy
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int ENTRY_WIDTH = 138;

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic                     push;
  logic                     stored;
  logic                     advance;
  logic                     pop;
  logic [COUNT_WIDTH-1:0]   count_pushed;
  logic [COUNT_WIDTH-1:0]   count_popped;
  logic                     room_without_pop;

  // Every term but advance comes from registers or the early result stream, so coef_ready only selects
  always_comb begin
    push = result_valid && result_ready;
    stored = (count != '0);
    count_pushed = count + COUNT_WIDTH'(push);
    count_popped = count_pushed - COUNT_WIDTH'(1);
    room_without_pop = (count_pushed < COUNT_WIDTH'(DEPTH));
    advance = !coef_valid || coef_ready;
    pop = stored && advance;
  end

  // Pointers, count and flow control
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      result_ready <= 1'b0;
      coef_valid <= 1'b0;
      busy <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_WIDTH'(push);
      if (pop) begin
        read_pointer <= read_pointer + POINTER_WIDTH'(1);
        count <= count_popped;
      end else begin
        count <= count_pushed;
      end
      result_ready <= room_without_pop || pop;
      coef_valid <= stored || !advance;
      busy <= stored || push || !advance;
    end
  end

  // Counter pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      window_done <= 1'b0;
      flat_done <= 1'b0;
    end else begin
      window_done <= coef_valid && coef_ready && (coef_channel == 2'd2);
      flat_done <= coef_valid && coef_ready && (coef_channel == 2'd2) && coef_flat;
    end
  end

  // Store, one clock gate per entry
  logic [ENTRY_WIDTH-1:0] incoming;
  logic [ENTRY_WIDTH-1:0] entry [DEPTH];

  assign incoming = {result_flat, result_last, result_window, result_channel, result_data};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] stored_entry;

    glm_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((push && (write_pointer == POINTER_WIDTH'(i))) || rst),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_entry <= incoming;
    end

    assign entry[i] = stored_entry;
  end

  // Output register
  logic output_clk;
  logic [ENTRY_WIDTH-1:0] head;

  assign head = entry[read_pointer];

  glm_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (stored || rst),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  // The gate is closed while the store is empty, so advance alone selects the load. The sideband is reset so
  // that no control output is unknown before the first beat.
  always_ff @(posedge output_clk) begin
    if (rst) begin
      {coef_flat, coef_last, coef_window, coef_channel} <= '0;
    end else if (advance) begin
      {coef_flat, coef_last, coef_window, coef_channel} <= head[ENTRY_WIDTH-1:128];
    end
  end

  always_ff @(posedge output_clk) begin
    if (advance) begin
      coef_data <= head[127:0];
    end
  end

  // Off while rst is high or still unknown before the first reset
  assert property (@(posedge clk) disable iff (rst !== 1'b0) count <= COUNT_WIDTH'(DEPTH));

  assert property (@(posedge clk) disable iff (rst) result_ready |-> count < COUNT_WIDTH'(DEPTH));

endmodule
