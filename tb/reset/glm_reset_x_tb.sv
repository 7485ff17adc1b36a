// Four-state reset from unknown: no control output is unknown once a reset has been applied
`timescale 1ns/1ps
module glm_reset_x_tb;

  // Each scenario is its own copy of the block, started from unknown with its own order of resets
  localparam int SCENARIOS = 3;
  localparam int STEPS = 3;
  localparam int OUTPUTS = 8;
  localparam int PIX_OUTPUTS = 5;
  localparam real PIX_PERIOD = 1.0;
  localparam real HCLK_PERIOD = 2.5;
  localparam real WINDOW = 1000.0;

  // Resets pulsed at each step, one bit a scenario: both first, pix_rst_n first, hresetn first
  localparam logic [SCENARIOS-1:0] PIX_PULSE [STEPS] = '{3'b011, 3'b101, 3'b000};
  localparam logic [SCENARIOS-1:0] HCLK_PULSE [STEPS] = '{3'b101, 3'b010, 3'b001};

  string scenario_name [SCENARIOS] = '{"both resets first", "pix_rst_n first", "hresetn first"};
  string output_name [OUTPUTS] = '{"coef_valid", "coef_last", "coef_channel", "coef_window", "coef_flat",
                                   "hreadyout", "hresp", "irq"};

  logic pix_clk = 1'b0;
  logic hclk = 1'b0;

  always #(PIX_PERIOD / 2) pix_clk = ~pix_clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  logic [SCENARIOS-1:0] pix_rst_n = '1;
  logic [SCENARIOS-1:0] hresetn = '1;
  logic [OUTPUTS-1:0]   unknown [SCENARIOS];

  // An output is watched from the release of its own reset on, and across every later reset
  logic [SCENARIOS-1:0] pix_watched = '0;
  logic [SCENARIOS-1:0] hclk_watched = '0;

  for (genvar scenario = 0; scenario < SCENARIOS; scenario++) begin : g_scenario
    logic         coef_valid;
    logic [127:0] coef_data;
    logic [1:0]   coef_channel;
    logic [5:0]   coef_window;
    logic         coef_last;
    logic         coef_flat;
    logic [31:0]  hrdata;
    logic         hreadyout;
    logic         hresp;
    logic         irq;
    logic [15:0]  scan_out;

    sardana_glm dut (
      .pix_clk         (pix_clk),
      .pix_rst_n       (pix_rst_n[scenario]),
      .pix_valid       (1'b0),
      .pix_data        (120'd0),
      .pix_line_start  (1'b0),
      .pix_swath_start (1'b0),
      .pix_swath_end   (1'b0),
      .coef_valid      (coef_valid),
      .coef_ready      (1'b0),
      .coef_data       (coef_data),
      .coef_channel    (coef_channel),
      .coef_window     (coef_window),
      .coef_last       (coef_last),
      .coef_flat       (coef_flat),
      .hclk            (hclk),
      .hresetn         (hresetn[scenario]),
      .hsel            (1'b0),
      .haddr           (12'd0),
      .htrans          (2'd0),
      .hwrite          (1'b0),
      .hsize           (3'd2),
      .hburst          (3'd0),
      .hprot           (4'd0),
      .hwdata          (32'd0),
      .hready          (1'b1),
      .hrdata          (hrdata),
      .hreadyout       (hreadyout),
      .hresp           (hresp),
      .irq             (irq),
      .scan_en         (1'b0),
      .scan_in         (16'd0),
      .scan_out        (scan_out)
    );

    // The pix_clk assertions judge registers that only a pix_clk reset makes known, so they start with it
    initial begin
      $assertoff(0, dut);
      wait (pix_watched[scenario]);
      $asserton(0, dut);
    end

    assign unknown[scenario] = {$isunknown(irq), $isunknown(hresp), $isunknown(hreadyout), $isunknown(coef_flat),
                                $isunknown(coef_window), $isunknown(coef_channel), $isunknown(coef_last),
                                $isunknown(coef_valid)};
  end

  // Watching
  int   step = 0;
  bit   watched [SCENARIOS][STEPS][OUTPUTS];
  bit   seen_unknown [SCENARIOS][STEPS][OUTPUTS];
  real  first_unknown [SCENARIOS][STEPS][OUTPUTS];

  task automatic sample(input int first, input int last, input logic [SCENARIOS-1:0] domain_watched);
    for (int scenario = 0; scenario < SCENARIOS; scenario++) begin
      if (!domain_watched[scenario]) begin
        continue;
      end
      for (int index = first; index <= last; index++) begin
        watched[scenario][step][index] = 1'b1;
        if (unknown[scenario][index] && !seen_unknown[scenario][step][index]) begin
          seen_unknown[scenario][step][index] = 1'b1;
          first_unknown[scenario][step][index] = $realtime;
        end
      end
    end
  endtask

  always @(negedge pix_clk) begin
    sample(0, PIX_OUTPUTS - 1, pix_watched);
  end

  always @(negedge hclk) begin
    sample(PIX_OUTPUTS, OUTPUTS - 1, hclk_watched);
  end

  // pix_rst_n low for four pix_clk rising edges, the interface's minimum
  task automatic pulse_pix(input logic [SCENARIOS-1:0] scenarios);
    @(posedge pix_clk);
    #(PIX_PERIOD / 4);
    pix_rst_n = pix_rst_n & ~scenarios;
    repeat (4) @(posedge pix_clk);
    #(PIX_PERIOD / 4);
    pix_rst_n = pix_rst_n | scenarios;
    pix_watched = pix_watched | scenarios;
  endtask

  // hresetn is synchronous to hclk, so one rising edge low is its minimum
  task automatic pulse_hclk(input logic [SCENARIOS-1:0] scenarios);
    @(posedge hclk);
    #(HCLK_PERIOD / 4);
    hresetn = hresetn & ~scenarios;
    @(posedge hclk);
    #(HCLK_PERIOD / 4);
    hresetn = hresetn | scenarios;
    hclk_watched = hclk_watched | scenarios;
  endtask

  int passed = 0;
  int failed = 0;

  initial begin
    // Clocks run from unknown with both resets high
    #20;

    for (step = 0; step < STEPS; step++) begin
      fork
        if (PIX_PULSE[step] != '0) begin
          pulse_pix(PIX_PULSE[step]);
        end
        if (HCLK_PULSE[step] != '0) begin
          pulse_hclk(HCLK_PULSE[step]);
        end
      join
      #(WINDOW);
    end
    step = STEPS - 1;

    for (int scenario = 0; scenario < SCENARIOS; scenario++) begin
      for (int index = 0; index < STEPS; index++) begin
        for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
          if (!watched[scenario][index][output_index]) begin
            continue;
          end
          if (seen_unknown[scenario][index][output_index]) begin
            failed++;
            $display("FAIL: %s, step %0d: %s unknown at %0.1f ns", scenario_name[scenario], index,
                     output_name[output_index], first_unknown[scenario][index][output_index]);
          end else begin
            passed++;
          end
        end
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "glm_reset_x_tb failed");
    end
    $finish;
  end

endmodule
