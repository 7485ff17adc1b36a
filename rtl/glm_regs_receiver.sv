// Receiving side of a four-phase crossing
//
// The capture register loads only in the first cycle of a synchronized request, and acknowledge follows the
// synchronized request. The capture register keeps its value through a link reset, and takes RESET_VALUE only
// on this side's own reset.
module glm_regs_receiver #(
  parameter int             WIDTH       = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             link_reset,
  input  logic             request,
  input  logic [WIDTH-1:0] transfer,
  output logic             acknowledge,
  output logic             capture,
  output logic [WIDTH-1:0] captured
);

  logic request_sync;

  glm_sync u_request_sync (
    .clk (clk),
    .rst (link_reset),
    .d   (request),
    .q   (request_sync)
  );

  assign capture = ~link_reset & request_sync & ~acknowledge;

  // Handshake
  always_ff @(posedge clk) begin
    if (link_reset) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  // Capture register
  always_ff @(posedge clk) begin
    if (reset) begin
      captured <= RESET_VALUE;
    end else if (capture) begin
      captured <= transfer;
    end
  end

endmodule
