// Sending side of a four-phase crossing, repeated continuously
//
// The transfer register has no reset and loads only while the handshake is idle (request low and synchronized
// acknowledge low), so it never changes while the other side may capture it. Each load raises request in the same
// edge. The receiver's capture is qualified by the synchronized request, which arrives two or more receiving edges
// later than the data.
module glm_regs_sender #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             link_reset,
  input  logic [WIDTH-1:0] data,
  input  logic             acknowledge,
  output logic             request,
  output logic [WIDTH-1:0] transfer,
  output logic             load,
  output logic             done
);

  logic acknowledge_sync;

  glm_sync u_acknowledge_sync (
    .clk (clk),
    .rst (link_reset),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  assign load = ~link_reset & ~request & ~acknowledge_sync;
  assign done = ~link_reset & request & acknowledge_sync;

  // Handshake
  always_ff @(posedge clk) begin
    if (link_reset) begin
      request <= 1'b0;
    end else if (load) begin
      request <= 1'b1;
    end else if (done) begin
      request <= 1'b0;
    end
  end

  // Transfer register
  always_ff @(posedge clk) begin
    if (load) begin
      transfer <= data;
    end
  end

  transfer_stable: assert property (@(posedge clk) disable iff (reset)
    (request || acknowledge_sync) |=> $stable(transfer));

endmodule
