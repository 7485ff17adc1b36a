// One side of the reset handshake between hclk and pix_clk
//
// A reset of this side raises hold, which is kept until the other side echoes it back. While either side's hold
// is seen here, link_reset keeps this side's crossing handshakes idle. This side leaves link_reset only after the
// other side has seen our hold and then its release, so both sides are known to be idle before the next transfer.
// link_reset is registered, so it follows the reset one edge late. A sender that loads at that edge is idle, and
// the data it loads stays put until the link is up again.
module glm_regs_link (
  input  logic clk,
  input  logic reset,
  input  logic remote_hold,
  input  logic remote_seen,
  output logic hold,
  output logic seen,
  output logic link_reset
);

  logic echo;

  // Other side's hold, and its view of ours
  glm_sync u_seen_sync (
    .clk (clk),
    .rst (reset),
    .d   (remote_hold),
    .q   (seen)
  );

  glm_sync u_echo_sync (
    .clk (clk),
    .rst (reset),
    .d   (remote_seen),
    .q   (echo)
  );

  // Hold until echoed
  always_ff @(posedge clk) begin
    if (reset) begin
      hold <= 1'b1;
    end else if (echo) begin
      hold <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      link_reset <= 1'b1;
    end else begin
      link_reset <= hold | echo | seen;
    end
  end

endmodule
