// Event counters of the pix_clk side, each 16 bits and wrapping
//
// The pulses come from units across the block, so we register them here before the adders. The six counters sit
// behind one clock gate that opens for any registered pulse, and for reset so that they clear. Counter i is at
// counts[16i+15:16i], in the order of the register map (SWATHS first, FLAT_WINDOWS last).
module glm_regs_counters (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        marker_error,
  input  logic        swath_done,
  input  logic        lines_discarded,
  input  logic [4:0]  lines_discarded_count,
  input  logic        window_done,
  input  logic        flat_done,
  input  logic        window_dropped,
  input  logic [5:0]  dropped_count,
  output logic [95:0] counts
);

  logic        swath_pulse;
  logic        discard_pulse;
  logic [4:0]  discard_count;
  logic        error_pulse;
  logic        done_pulse;
  logic        flat_pulse;
  logic        drop_pulse;
  logic [5:0]  drop_count;
  logic        counter_enable;
  logic        counter_clk;
  logic [15:0] swaths;
  logic [15:0] discarded_lines;
  logic [15:0] marker_errors;
  logic [15:0] windows_done;
  logic [15:0] windows_dropped;
  logic [15:0] flat_windows;

  // Input pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      swath_pulse <= 1'b0;
      discard_pulse <= 1'b0;
      error_pulse <= 1'b0;
      done_pulse <= 1'b0;
      flat_pulse <= 1'b0;
      drop_pulse <= 1'b0;
    end else begin
      swath_pulse <= swath_done;
      discard_pulse <= lines_discarded;
      error_pulse <= marker_error;
      done_pulse <= window_done;
      flat_pulse <= flat_done;
      drop_pulse <= window_dropped;
    end
  end

  always_ff @(posedge clk) begin
    discard_count <= lines_discarded_count;
    drop_count <= dropped_count;
  end

  // Counter clock gate
  assign counter_enable = rst
                        | swath_pulse
                        | discard_pulse
                        | error_pulse
                        | done_pulse
                        | flat_pulse
                        | drop_pulse;

  glm_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (counter_enable),
    .test_enable (test_enable),
    .gated_clk   (counter_clk)
  );

  // Counters
  always_ff @(posedge counter_clk) begin
    if (rst) begin
      swaths <= '0;
      discarded_lines <= '0;
      marker_errors <= '0;
      windows_done <= '0;
      windows_dropped <= '0;
      flat_windows <= '0;
    end else begin
      if (swath_pulse) begin
        swaths <= swaths + 16'd1;
      end
      if (discard_pulse) begin
        discarded_lines <= discarded_lines + 16'(discard_count);
      end
      if (error_pulse) begin
        marker_errors <= marker_errors + 16'd1;
      end
      if (done_pulse) begin
        windows_done <= windows_done + 16'd1;
      end
      if (drop_pulse) begin
        windows_dropped <= windows_dropped + 16'(drop_count);
      end
      if (flat_pulse) begin
        flat_windows <= flat_windows + 16'd1;
      end
    end
  end

  assign counts = {flat_windows, windows_dropped, windows_done, marker_errors, discarded_lines, swaths};

endmodule
