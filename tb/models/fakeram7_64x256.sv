// Simulation model of the fakeram7_64x256 macro
// A read (ce_in high, we_in low) shows the entry on rd_out after the clock
// edge. A write stores wd_in and leaves rd_out unchanged, as does an idle
// cycle, so the design may use rd_out only in the cycle after a read.
// Every access is also recorded in the bench's SRAM trace.
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [0:63];
  int trace_id;

  initial begin
    trace_id = glm_sram_trace_pkg::register_instance($sformatf("%m"));
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

  // access trace
  always @(posedge clk) begin
    if (ce_in) begin
      glm_sram_trace_pkg::record(trace_id, we_in, addr_in);
    end
  end

endmodule
