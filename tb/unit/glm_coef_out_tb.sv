// Unit testbench of glm_coef_out: order, loss and duplication, flow control, counter pulses and busy
`timescale 1ns/1ps
module glm_coef_out_tb;

  localparam int DEPTH = 16;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         result_valid = 1'b0;
  logic         result_ready;
  logic [127:0] result_data = '0;
  logic [1:0]   result_channel = '0;
  logic [5:0]   result_window = '0;
  logic         result_last = 1'b0;
  logic         result_flat = 1'b0;
  logic         coef_valid;
  logic         coef_ready = 1'b0;
  logic [127:0] coef_data;
  logic [1:0]   coef_channel;
  logic [5:0]   coef_window;
  logic         coef_last;
  logic         coef_flat;
  logic         window_done;
  logic         flat_done;
  logic         busy;

  glm_coef_out dut (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (1'b0),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_data    (result_data),
    .result_channel (result_channel),
    .result_window  (result_window),
    .result_last    (result_last),
    .result_flat    (result_flat),
    .coef_valid     (coef_valid),
    .coef_ready     (coef_ready),
    .coef_data      (coef_data),
    .coef_channel   (coef_channel),
    .coef_window    (coef_window),
    .coef_last      (coef_last),
    .coef_flat      (coef_flat),
    .window_done    (window_done),
    .flat_done      (flat_done),
    .busy           (busy)
  );

  always #0.5 clk = ~clk;

  int passed = 0;
  int failed = 0;
  bit inject_error;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL at %0t: %s", $time, what);
      end
    end
  endtask

  // Beats are numbered in order, and the number sits in the data
  typedef struct packed {
    logic [127:0] data;
    logic [1:0]   channel;
    logic [5:0]   window;
    logic         last;
    logic         flat;
  } beat_t;

  beat_t expected [$];
  int    sent = 0;
  int    taken = 0;
  int    taken_windows = 0;
  int    taken_flats = 0;
  int    done_pulses = 0;
  int    flat_pulses = 0;
  int    ready_mode = 0;
  int    source_mode = 0;
  bit    flat_of_window;

  function automatic beat_t make_beat(input int number);
    beat_t b;
    int    window_number;
    window_number = number / 3;
    b.channel = 2'(number % 3);
    b.window = 6'(window_number % 63);
    b.last = (b.window == 6'd62) && (b.channel == 2'd2);
    if (b.channel == 2'd0) begin
      flat_of_window = ($urandom_range(0, 3) == 0);
    end
    b.flat = flat_of_window;
    b.data = {32'(number), $urandom, $urandom, $urandom};
    return b;
  endfunction

  // Source: holds a beat until it is taken
  beat_t offered;

  always @(negedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else if (!result_valid || result_ready) begin
      if (result_valid) begin
        // taken at the previous edge; the scoreboard already has it
      end
      if ((source_mode == 0) || ((source_mode == 1) && ($urandom_range(0, 1) == 0)) ||
          ((source_mode == 2) && ($urandom_range(0, 7) == 0))) begin
        offered = make_beat(sent + 1);
        result_valid <= 1'b1;
        {result_data, result_channel, result_window, result_last, result_flat} <= offered;
      end else begin
        result_valid <= 1'b0;
      end
    end
  end

  // Sink: ready patterns
  int low_run = 0;

  always @(negedge clk) begin
    case (ready_mode)
      0: coef_ready <= 1'b1;
      1: coef_ready <= ($urandom_range(0, 1) == 0);
      2: begin
        // at least one ready cycle in every four, at random
        if (low_run == 3) begin
          coef_ready <= 1'b1;
          low_run = 0;
        end else if ($urandom_range(0, 3) == 0) begin
          coef_ready <= 1'b1;
          low_run = 0;
        end else begin
          coef_ready <= 1'b0;
          low_run++;
        end
      end
      3: coef_ready <= ($urandom_range(0, 63) < 2);
      default: coef_ready <= 1'b0;
    endcase
  end

  // Scoreboard and per-cycle checks
  bit    previous_stalled = 1'b0;
  beat_t previous_beat;
  bit    previous_done = 1'b0;
  bit    previous_flat_done = 1'b0;
  bit    first_take_checked = 1'b0;
  bit    after_reset = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      expected.delete();
      previous_stalled <= 1'b0;
      previous_done <= 1'b0;
      previous_flat_done <= 1'b0;
      after_reset <= 1'b1;
    end else begin
      beat_t shown;
      int    held;
      shown = {coef_data, coef_channel, coef_window, coef_last, coef_flat};
      held = expected.size();

      // busy follows the beats held, and room is offered below 16
      check(busy == (held != 0), "busy differs from the beats held");
      check(held <= DEPTH + 1, "more beats held than the store and output register");
      // result_ready is registered, so it rises one cycle after reset
      if ((held < DEPTH) && !after_reset) begin
        check(result_ready, "result_ready low with fewer than 16 beats held");
      end
      after_reset <= 1'b0;

      // a stalled beat stays
      if (previous_stalled) begin
        check(coef_valid && (shown == previous_beat), "offered beat changed before it was taken");
      end

      // counter pulses, one cycle after a channel 2 beat is taken
      check(window_done == previous_done, "window_done pulse");
      check(flat_done == previous_flat_done, "flat_done pulse");
      done_pulses += int'(window_done);
      flat_pulses += int'(flat_done);

      if (coef_valid && coef_ready) begin
        beat_t want;
        if (expected.size() == 0) begin
          check(1'b0, "beat offered with none sent");
        end else begin
          want = expected.pop_front();
          if (inject_error && !first_take_checked) begin
            want.data[0] = ~want.data[0];
          end
          first_take_checked = 1'b1;
          check(shown == want, $sformatf("beat %0d differs: got %0h want %0h", taken + 1, shown.data[127:96],
                                         want.data[127:96]));
        end
        taken++;
        if (coef_channel == 2'd2) begin
          taken_windows++;
          taken_flats += int'(coef_flat);
        end
      end
      if (result_valid && result_ready) begin
        expected.push_back(offered);
        sent++;
      end

      previous_stalled <= coef_valid && !coef_ready;
      previous_beat <= shown;
      previous_done <= coef_valid && coef_ready && (coef_channel == 2'd2);
      previous_flat_done <= coef_valid && coef_ready && (coef_channel == 2'd2) && coef_flat;
    end
  end

  // Phases
  task automatic run_phase(input int source, input int ready, input int cycles);
    source_mode = source;
    ready_mode = ready;
    repeat (cycles) @(posedge clk);
  endtask

  task automatic drain();
    source_mode = 3;
    ready_mode = 0;
    repeat (40) @(posedge clk);
    check(expected.size() == 0, "beats left after draining");
    check(!coef_valid && !busy, "still valid or busy after draining");
  endtask

  int start_taken;

  initial begin
    inject_error = $test$plusargs("inject_error");
    repeat (4) @(posedge clk);
    #0.2 rst = 1'b0;

    // full rate both sides: one beat a cycle
    start_taken = taken;
    run_phase(0, 0, 200);
    check(taken - start_taken >= 196, $sformatf("full rate gave %0d beats in 200 cycles", taken - start_taken));
    drain();

    run_phase(0, 1, 2000);
    drain();
    run_phase(1, 2, 3000);
    drain();
    run_phase(0, 2, 2000);
    drain();
    run_phase(0, 3, 2000);
    drain();
    run_phase(2, 1, 2000);
    drain();

    // fill while the comparator holds ready low, then release
    run_phase(0, 4, 100);
    check(expected.size() == DEPTH + 1, $sformatf("%0d beats held when full", expected.size()));
    check(!result_ready, "result_ready high when full");
    drain();

    // reset in mid-traffic withdraws the beats
    run_phase(0, 1, 300);
    @(negedge clk);
    rst = 1'b1;
    repeat (3) @(posedge clk);
    #0.2;
    check(!coef_valid && !busy && !result_ready, "outputs after reset");
    check((coef_channel == 2'd0) && (coef_window == 6'd0) && !coef_last && !coef_flat, "sideband after reset");
    @(negedge clk);
    rst = 1'b0;
    run_phase(1, 1, 2000);
    drain();

    check(done_pulses == taken_windows, $sformatf("window_done %0d against %0d", done_pulses, taken_windows));
    check(flat_pulses == taken_flats, $sformatf("flat_done %0d against %0d", flat_pulses, taken_flats));
    $display("%0d beats taken, %0d windows, %0d flat", taken, taken_windows, taken_flats);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "glm_coef_out_tb failed");
    end
    $finish;
  end

endmodule
