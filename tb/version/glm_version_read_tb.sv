// Gate-level read of ID after both resets, against the value given as +expected_id=HEX
`timescale 1ns/1ps
module glm_version_read_tb;

  localparam real PIX_PERIOD = 1.0;
  localparam real HCLK_PERIOD = 2.5;
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  logic         pix_clk = 1'b0;
  logic         hclk = 1'b0;
  logic         pix_rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = HTRANS_IDLE;
  logic         hwrite = 1'b0;
  logic         hready;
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
    .pix_rst_n       (pix_rst_n),
    .pix_valid       (1'b0),
    .pix_data        (120'd0),
    .pix_line_start  (1'b0),
    .pix_swath_start (1'b0),
    .pix_swath_end   (1'b0),
    .coef_valid      (coef_valid),
    .coef_ready      (1'b1),
    .coef_data       (coef_data),
    .coef_channel    (coef_channel),
    .coef_window     (coef_window),
    .coef_last       (coef_last),
    .coef_flat       (coef_flat),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (3'd2),
    .hburst          (3'd0),
    .hprot           (4'b0011),
    .hwdata          (32'd0),
    .hready          (hready),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .irq             (irq),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  // One subordinate on the bus, so its own hreadyout comes back as hready
  assign hready = hreadyout;

  always #(PIX_PERIOD / 2) pix_clk = ~pix_clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  logic [31:0] expected;
  logic [31:0] id;
  string       problem;

  initial begin
    if (!$value$plusargs("expected_id=%h", expected)) begin
      $display("VERSION READ FAIL: no +expected_id=HEX given");
      $fatal(1, "glm_version_read_tb failed");
    end

    // Both resets, each well past its minimum, then a few idle cycles
    repeat (12) @(posedge pix_clk);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge pix_clk);
    pix_rst_n = 1'b1;
    repeat (20) @(negedge hclk);

    // Address phase, then the data phase sampled a quarter period before the edge that ends it
    hsel = 1'b1;
    haddr = ADDRESS_ID;
    htrans = HTRANS_NONSEQ;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = HTRANS_IDLE;
    #(HCLK_PERIOD / 4);
    id = hrdata;

    problem = "";
    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      problem = $sformatf("hreadyout %b and hresp %b in the data phase", hreadyout, hresp);
    end else if (id !== expected) begin
      problem = $sformatf("ID reads %h, expected %h", id, expected);
    end
    if (problem != "") begin
      $display("VERSION READ FAIL: %s", problem);
      $fatal(1, "glm_version_read_tb failed");
    end
    $display("VERSION READ PASS: ID reads %h", id);
    $finish;
  end

  initial begin
    #10000;
    $display("VERSION READ FAIL: no read within 10 us");
    $fatal(1, "glm_version_read_tb failed");
  end

endmodule
