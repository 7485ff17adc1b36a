// Reset synchronizer: asynchronous active-low reset in, synchronous active-high reset out
module glm_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic rst
);

  logic first_stage;
  logic second_stage;

  // The reset level itself is synchronized, so both edges take two clock
  // edges. The scan library has no flip-flop with an asynchronous clear.
  always_ff @(posedge clk) begin
    first_stage <= reset_n_async;
    second_stage <= first_stage;
  end

  assign rst = ~second_stage;

endmodule
