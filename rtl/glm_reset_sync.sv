// Reset synchronizer: asynchronous active-low reset in, synchronous active-high reset out
module glm_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic rst
);

  logic first_stage;
  logic second_stage;
  logic held;

  // The reset level itself is synchronized, so it asserts two clock edges
  // after the pin falls. The scan library has no flip-flop with an
  // asynchronous clear.
  always_ff @(posedge clk) begin
    first_stage <= reset_n_async;
    second_stage <= first_stage;
    held <= ~second_stage;
  end

  // held keeps the reset one edge longer on release. Power-up states of all
  // zeros and all ones then both start in reset, instead of letting the block
  // run unreset for its first two edges. Release takes three edges.
  assign rst = ~second_stage | held;

endmodule
