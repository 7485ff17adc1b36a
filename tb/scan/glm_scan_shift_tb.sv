// Scan shift through every chain of the placed netlist, with the resets inactive and then held active
`timescale 1ns/1ps
module glm_scan_shift_tb;

  // CHAINS, CHAIN_LENGTH, CHAIN_INVERTED and UNCHAINED_FLOPS, traced from the netlist
  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;
  localparam int PATTERN_BITS = 256;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    return longest;
  endfunction

  localparam int PHASE_CYCLES = longest_chain() + PATTERN_BITS;
  localparam int PHASES = 2;
  localparam int CYCLES = PHASES * PHASE_CYCLES;

  logic         pix_clk = 1'b0;
  logic         hclk = 1'b0;
  logic         pix_rst_n = 1'b1;
  logic         hresetn = 1'b1;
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
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  sardana_glm dut (
    .pix_clk         (pix_clk),
    .pix_rst_n       (pix_rst_n),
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
    .hresetn         (hresetn),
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
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Both clocks at the 100 MHz shift rate
  always #(PERIOD / 2) pix_clk = ~pix_clk;
  always #(PERIOD / 2) hclk = ~hclk;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  // Bits shifted in and seen, by cycle
  logic sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];

  // The bit seen in cycle m left scan_in in cycle m - length
  function automatic int mismatches(int chain, int phase, int length, bit inverted);
    int count = 0;
    for (int cycle = phase * PHASE_CYCLES; cycle < (phase + 1) * PHASE_CYCLES; cycle++) begin
      if (cycle >= length && seen[chain][cycle] !== (sent[chain][cycle - length] ^ inverted)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Length and polarity that the chain shows, for the failure message
  function automatic string shown(int chain, int phase);
    for (int length = 1; length <= PHASE_CYCLES - PATTERN_BITS / 2; length++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        if (mismatches(chain, phase, length, inverted[0]) == 0) begin
          return $sformatf("it shifts as %0d flops, %s", length, inverted ? "inverted" : "true");
        end
      end
    end
    return "no length or polarity fits";
  endfunction

  // Scan in and scan out away from the rising edges
  logic [31:0] lfsr [CHAINS];

  string phase_name [PHASES] = '{"resets inactive", "resets held active"};

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1 + 32'h9E37_79B9 * (chain + 1);
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge pix_clk);
      if (cycle == PHASE_CYCLES) begin
        pix_rst_n = 1'b0;
        hresetn = 1'b0;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
    end

    // Each chain in each phase
    check(UNCHAINED_FLOPS == 0, $sformatf("%0d flip-flops are on no chain", UNCHAINED_FLOPS));
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int errors;
        if (CHAIN_LENGTH[chain] == 0) begin
          check(0, $sformatf("chain %0d, %s: broken in the netlist, %s", chain, phase_name[phase],
                             shown(chain, phase)));
          continue;
        end
        errors = mismatches(chain, phase, CHAIN_LENGTH[chain], CHAIN_INVERTED[chain]);
        if (errors == 0) begin
          $display("chain %2d, %s: %0d bits out after %0d shifts, %s", chain, phase_name[phase],
                   PHASE_CYCLES - (phase == 0 ? CHAIN_LENGTH[chain] : 0), CHAIN_LENGTH[chain],
                   CHAIN_INVERTED[chain] ? "inverted" : "true");
        end
        check(errors == 0, $sformatf("chain %0d, %s: %0d bits differ from %0d flops %s, %s", chain,
                                     phase_name[phase], errors, CHAIN_LENGTH[chain],
                                     CHAIN_INVERTED[chain] ? "inverted" : "true", shown(chain, phase)));
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "glm_scan_shift_tb failed");
    end
    $finish;
  end

endmodule
