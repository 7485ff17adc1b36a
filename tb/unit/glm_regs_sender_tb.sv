// Unit testbench of glm_regs_sender against glm_regs_receiver, with link resets aimed at the acknowledge
`timescale 1ns/1ps
module glm_regs_sender_tb;

  localparam int WIDTH = 33;
  localparam int REPORT_LIMIT = 20;

  logic             send_clk = 1'b0;
  logic             receive_clk = 1'b0;
  logic             send_reset = 1'b1;
  logic             receive_reset = 1'b1;
  logic             link_reset = 1'b1;
  logic [WIDTH-1:0] data = '0;
  logic             acknowledge;
  logic             request;
  logic [WIDTH-1:0] transfer;
  logic             load;
  logic             done;
  logic             capture;
  logic [WIDTH-1:0] captured;

  glm_regs_sender #(
    .WIDTH (WIDTH)
  ) dut (
    .clk         (send_clk),
    .reset       (send_reset),
    .link_reset  (link_reset),
    .data        (data),
    .acknowledge (acknowledge),
    .request     (request),
    .transfer    (transfer),
    .load        (load),
    .done        (done)
  );

  glm_regs_receiver #(
    .WIDTH       (WIDTH),
    .RESET_VALUE ('0)
  ) u_receiver (
    .clk         (receive_clk),
    .reset       (receive_reset),
    .link_reset  (link_reset),
    .request     (request),
    .transfer    (transfer),
    .acknowledge (acknowledge),
    .capture     (capture),
    .captured    (captured)
  );

  // hclk and pix_clk
  always #1.25 send_clk = ~send_clk;
  always #0.5 receive_clk = ~receive_clk;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= REPORT_LIMIT) begin
        $display("FAIL at %0t: %s", $time, what);
      end
    end
  endtask

  // A copy is open from its load until its done, and a link reset closes it without a done
  bit               copy_open = 1'b0;
  logic [WIDTH-1:0] copy_value;
  int               copies_done = 0;
  int               resets_at_acknowledge = 0;
  int               acknowledge_edges = 0;

  always @(posedge send_clk) begin
    if (!send_reset) begin
      check(!(done && link_reset), "done while the link is in reset");
      check(!(load && link_reset), "load while the link is in reset");
      check(!(load && request), "load with a copy in flight");
      if (done) begin
        check(copy_open, "done with no copy in flight");
        check(captured === copy_value, $sformatf("done with %h captured, %h sent", captured, copy_value));
        copies_done++;
      end
      if (link_reset && request && (acknowledge_edges == 2)) begin
        resets_at_acknowledge++;
      end
      if (link_reset) begin
        copy_open = 1'b0;
      end else if (load) begin
        copy_open = 1'b1;
        copy_value = data;
      end else if (done) begin
        copy_open = 1'b0;
      end
      acknowledge_edges = acknowledge ? acknowledge_edges + 1 : 0;
    end
  end

  initial begin
    repeat (4) @(negedge send_clk);
    send_reset = 1'b0;
    receive_reset = 1'b0;
    @(negedge send_clk);
    link_reset = 1'b0;

    // Free copies with changing data
    for (int i = 0; i < 40; i++) begin
      @(negedge send_clk);
      data = {$urandom, 1'($urandom)};
    end

    // Link reset from 0 to 4 hclk edges after the acknowledge is first seen; 2 lands on the first cycle in which
    // the synchronized acknowledge is high, the cycle in which a free copy would be done.
    for (int round = 0; round < 30; round++) begin
      int edges;
      edges = round % 5;
      data = {$urandom, 1'($urandom)};
      while (!(acknowledge && request)) begin
        @(negedge send_clk);
      end
      for (int e = 0; e < edges; e++) begin
        @(negedge send_clk);
      end
      link_reset = 1'b1;
      repeat (1 + round % 3) @(negedge send_clk);
      link_reset = 1'b0;
      repeat (12) @(negedge send_clk);
    end
    repeat (20) @(negedge send_clk);

    check(resets_at_acknowledge > 0, "no link reset met the first cycle of the synchronized acknowledge");
    check(copies_done > 40, $sformatf("only %0d copies done", copies_done));
    $display("%0d copies done, %0d link resets at the acknowledge", copies_done, resets_at_acknowledge);
    if (failed != 0) begin
      $error("%0d passed, %0d failed", passed, failed);
    end else begin
      $display("%0d passed, %0d failed", passed, failed);
    end
    $finish;
  end

endmodule
