// Unit testbench of glm_window_comb with a behavioural model of the two banks
`timescale 1ns/1ps
module glm_window_comb_tb;

  localparam int CREDITS = 9;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         window_row_start = 1'b0;
  logic [3:0]   window_upper_row = '0;
  logic [3:0]   window_lower_row = '0;
  logic [31:0]  window_row_floor = '0;
  logic         row_abandon = 1'b0;
  logic [3:0]   abandon_row = '0;
  logic         write_done = 1'b0;
  logic         write_bank = 1'b0;
  logic [5:0]   write_column = '0;
  logic [3:0]   write_row = '0;
  logic [3:0]   write_line = '0;
  logic         read_request;
  logic [5:0]   read_column;
  logic         read_grant;
  logic [587:0] read_data_bank0 = '0;
  logic [587:0] read_data_bank1 = '0;
  logic         window_valid;
  logic [767:0] window_values;
  logic [5:0]   window_column;
  logic [31:0]  window_floor;
  logic         set_free = 1'b0;
  logic         window_dropped;
  logic [5:0]   dropped_count;
  logic         busy;

  glm_window_comb #(
    .CREDITS (CREDITS)
  ) dut (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (1'b0),
    .window_row_start (window_row_start),
    .window_upper_row (window_upper_row),
    .window_lower_row (window_lower_row),
    .window_row_floor (window_row_floor),
    .row_abandon      (row_abandon),
    .abandon_row      (abandon_row),
    .write_done       (write_done),
    .write_bank       (write_bank),
    .write_column     (write_column),
    .write_row        (write_row),
    .write_line       (write_line),
    .read_request     (read_request),
    .read_column      (read_column),
    .read_grant       (read_grant),
    .read_data_bank0  (read_data_bank0),
    .read_data_bank1  (read_data_bank1),
    .window_valid     (window_valid),
    .window_values    (window_values),
    .window_column    (window_column),
    .window_floor     (window_floor),
    .set_free         (set_free),
    .window_dropped   (window_dropped),
    .dropped_count    (dropped_count),
    .busy             (busy)
  );

  always #0.5 clk = ~clk;

  // Checks
  int cycle = 0;
  int passed = 0;
  int failed = 0;
  bit inject_error;
  bit error_injected = 1'b0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30) begin
        $display("FAIL at cycle %0d: %s", cycle, what);
      end
    end
  endtask

  // Reference conversion: value * 2^power to FP32, round to nearest even
  int ties = 0;
  int round_ups = 0;
  int negatives = 0;

  function automatic logic [31:0] to_fp32(input longint value, input int power);
    logic        sign;
    longint      magnitude;
    longint      kept;
    longint      rest;
    longint      half;
    int          top;
    int          exponent;
    if (value == 0) begin
      return 32'h0;
    end
    sign = (value < 0);
    magnitude = sign ? -value : value;
    top = 62;
    while (((magnitude >> top) & 64'd1) == 64'd0) begin
      top--;
    end
    if (top > 23) begin
      kept = magnitude >> (top - 23);
      rest = magnitude - (kept << (top - 23));
      half = 64'sd1 << (top - 24);
      if (rest == half) begin
        ties++;
      end
      if ((rest > half) || ((rest == half) && kept[0])) begin
        kept++;
        round_ups++;
      end
      if (kept == (64'sd1 << 24)) begin
        kept = kept >> 1;
        top++;
      end
    end else begin
      kept = magnitude << (23 - top);
    end
    negatives += int'(sign);
    exponent = 127 + top + power;
    return {sign, exponent[7:0], kept[22:0]};
  endfunction

  // Banks
  logic [27:0] memory [2][64][21];
  logic        clean [2][64];
  bit          deny;
  int          deny_percent = 20;

  bit          deny_hold = 1'b0;

  assign read_grant = read_request && !write_done && !deny && !deny_hold;

  function automatic logic [587:0] entry_bits(input int bank, input int column);
    logic [587:0] bits;
    for (int f = 0; f < 21; f++) begin
      bits[28*f +: 28] = memory[bank][column][f];
    end
    return bits;
  endfunction

  function automatic logic [587:0] garbage();
    logic [587:0] bits;
    for (int w = 0; w < 19; w++) begin
      bits[31*w +: 31] = 31'($urandom);
    end
    return bits;
  endfunction

  // Block sums: full range, or sparse so that rounding ties and carries occur
  int data_mode = 0;

  function automatic logic [27:0] block_value(input int field);
    int width;
    width = (field < 15) ? 28 : 18;
    if (data_mode == 0) begin
      return 28'($urandom) & ((28'd1 << width) - 28'd1);
    end else begin
      return (28'($urandom_range(0, 15)) << $urandom_range(0, width - 4)) & ((28'd1 << width) - 28'd1);
    end
  endfunction

  // Rows as the bench sees them
  class row_record;
    int          number;
    logic [3:0]  upper;
    logic [3:0]  lower;
    logic [31:0] floor;
    logic [27:0] upper_data [64][21];
    logic [27:0] lower_data [64][21];
    int          reads = 0;
    int          delivered = 0;
    int          dropped = 0;
    bit          closed = 1'b0;
    int          last_valid = 0;
    bit          check_pace = 1'b0;
    int          expect_dropped = -1;
  endclass

  row_record rows [$];
  row_record newest;
  row_record staged_row;
  logic [27:0] staged_write [21];
  int        outstanding = 0;
  int        mark [2];
  bit        armed_before = 1'b0;
  bit        abandon_before = 1'b0;
  logic [3:0] abandon_before_row;
  int        windows_checked = 0;
  int        windows_dropped = 0;
  int        largest_gap = 0;
  int        standing_starts = 0;

  function automatic int fully_read(input row_record r);
    return (r.reads >= 2) ? r.reads - 1 : 0;
  endfunction

  function automatic row_record reading_row();
    foreach (rows[i]) begin
      if (!rows[i].closed) begin
        return rows[i];
      end
    end
    return null;
  endfunction

  function automatic row_record delivering_row();
    foreach (rows[i]) begin
      if (rows[i].delivered < fully_read(rows[i])) begin
        return rows[i];
      end
    end
    return null;
  endfunction

  // Expected window values
  function automatic void expected_window(input row_record r, input int c, output logic [31:0] value [24]);
    longint sum [21];
    int     field_of [24] = '{0, 1, 3, 2, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    int     x_of [24] = '{0, 1, 1, 2, 2, 2, 0, 0, 0, 1, 1, 1, 2, 2, 2, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    int     y_of [24] = '{0, 0, 1, 0, 1, 2, 3, 4, 5, 3, 4, 5, 3, 4, 5, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    for (int f = 0; f < 21; f++) begin
      sum[f] = longint'(r.upper_data[c][f]) + longint'(r.upper_data[c+1][f]) +
               longint'(r.lower_data[c][f]) + longint'(r.lower_data[c+1][f]);
    end
    for (int v = 0; v < 15; v++) begin
      value[v] = to_fp32(sum[field_of[v]] * 1024 - sum[15 + x_of[v]] * sum[15 + y_of[v]], 0);
    end
    for (int k = 0; k < 3; k++) begin
      value[15 + k] = to_fp32(sum[15 + k], -10);
      value[18 + k] = to_fp32(sum[18 + k], -10);
      value[21 + k] = to_fp32(sum[18 + k] - sum[15 + k], -10);
    end
  endfunction

  // Solver stand-in: a credit comes back a while after each window
  int frees_due [$];
  int solver_low = 15;
  int solver_high = 30;
  bit solver_hold = 1'b0;

  always @(negedge clk) begin
    set_free <= 1'b0;
    deny <= ($urandom_range(0, 99) < deny_percent);
    if (!solver_hold && (frees_due.size() != 0) && (frees_due[0] <= cycle)) begin
      void'(frees_due.pop_front());
      set_free <= 1'b1;
    end
  end

  // Bank read port
  always @(posedge clk) begin
    if (read_request && read_grant) begin
      read_data_bank0 <= entry_bits(0, read_column);
      read_data_bank1 <= entry_bits(1, read_column);
    end else begin
      read_data_bank0 <= garbage();
      read_data_bank1 <= garbage();
    end
  end

  // Monitor
  task automatic apply_write_to_monitor();
    logic [3:0] owner;
    if (newest == null) begin
      return;
    end
    owner = (write_bank == newest.upper[0]) ? newest.upper : newest.lower;
    if (write_row != owner) begin
      clean[write_bank][write_column] = 1'b0;
      if (int'(write_column) > mark[write_bank]) begin
        mark[write_bank] = int'(write_column);
      end
    end else begin
      clean[write_bank][write_column] = (write_row == newest.lower) && (write_line == 4'd15);
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    if (!rst) begin
      row_record r;

      // reads
      if (read_request && read_grant) begin
        r = reading_row();
        if (r == null) begin
          check(1'b0, "read with no row open");
        end else begin
          check(int'(read_column) == r.reads, $sformatf("row %0d read column %0d, expected %0d", r.number,
                                                        read_column, r.reads));
          check(clean[r.upper[0]][read_column] && clean[r.lower[0]][read_column],
                $sformatf("row %0d read column %0d before it was written or after it was overwritten",
                          r.number, read_column));
          if (r.reads != 1) begin
            outstanding++;
          end
          check(outstanding <= CREDITS, $sformatf("%0d windows started without a credit", outstanding));
          r.reads++;
          if (r.reads == 64) begin
            r.closed = 1'b1;
          end
        end
      end

      // drops
      if (window_dropped) begin
        r = reading_row();
        if (r == null) begin
          check(1'b0, "drop with no row open");
        end else begin
          int  low;
          bit  reason;
          low = (r.reads <= 1) ? 0 : r.reads;
          reason = armed_before || (abandon_before && (abandon_before_row == r.lower)) ||
                   ((r == newest) && ((mark[0] >= low) || (mark[1] >= low)));
          check(reason, $sformatf("row %0d dropped at read %0d without a reason", r.number, r.reads));
          check(int'(dropped_count) == 63 - fully_read(r), $sformatf("row %0d dropped %0d, expected %0d",
                r.number, dropped_count, 63 - fully_read(r)));
          if (r.reads == 1) begin
            outstanding--;
          end
          r.dropped = int'(dropped_count);
          r.closed = 1'b1;
          windows_dropped += int'(dropped_count);
        end
      end

      // windows
      if (window_valid) begin
        r = delivering_row();
        check(busy, "busy low while a window leaves");
        if (r == null) begin
          check(1'b0, "window with none read");
        end else begin
          logic [31:0] want [24];
          bit          same;
          expected_window(r, r.delivered, want);
          if (inject_error && !error_injected) begin
            want[0][0] = ~want[0][0];
            error_injected = 1'b1;
          end
          same = 1'b1;
          for (int v = 0; v < 24; v++) begin
            if (window_values[32*v +: 32] !== want[v]) begin
              if (same && (failed < 30)) begin
                $display("  row %0d window %0d value %0d: got %h want %h", r.number, r.delivered, v,
                         window_values[32*v +: 32], want[v]);
              end
              same = 1'b0;
            end
          end
          check(same, $sformatf("row %0d window %0d values", r.number, r.delivered));
          check(int'(window_column) == r.delivered, $sformatf("row %0d window_column %0d, expected %0d",
                r.number, window_column, r.delivered));
          check(window_floor == r.floor, $sformatf("row %0d window %0d floor", r.number, r.delivered));
          if ((r.delivered > 0) && r.check_pace) begin
            if (cycle - r.last_valid > largest_gap) begin
              largest_gap = cycle - r.last_valid;
            end
            check(cycle - r.last_valid <= 9, $sformatf("row %0d window %0d came %0d cycles after the last",
                  r.number, r.delivered, cycle - r.last_valid));
          end
          r.last_valid = cycle;
          r.delivered++;
          windows_checked++;
          frees_due.push_back(cycle + $urandom_range(solver_low, solver_high));
        end
      end

      if (set_free) begin
        outstanding--;
      end

      // bank writes, against the row armed so far
      if (write_done) begin
        memory[write_bank][write_column] = staged_write;
        apply_write_to_monitor();
      end

      // a row armed while the old row's request is held off
      if (window_row_start && read_request && !read_grant) begin
        standing_starts++;
      end

      // events of this cycle, seen by the next drop
      armed_before = window_row_start;
      abandon_before = row_abandon;
      abandon_before_row = abandon_row;
      if (window_row_start) begin
        newest = staged_row;
        rows.push_back(newest);
        mark[0] = -1;
        mark[1] = -1;
        for (int c = 0; c < 64; c++) begin
          clean[newest.upper[0]][c] = 1'b1;
          clean[newest.lower[0]][c] = 1'b0;
        end
        if (write_done) begin
          apply_write_to_monitor();
        end
      end
    end
  end

  // Stimulus
  int          row_count = 0;
  logic [3:0]  next_upper = 4'd3;

  task automatic drive_write(input int bank, input int row, input int line, input int column,
                             input logic [27:0] data [21]);
    write_done <= 1'b1;
    write_bank <= 1'(bank);
    write_row <= 4'(row);
    write_line <= 4'(line);
    write_column <= 6'(column);
    staged_write = data;
  endtask

  function automatic void random_entry(output logic [27:0] data [21]);
    for (int f = 0; f < 21; f++) begin
      data[f] = block_value(f);
    end
  endfunction

  // Step kinds
  localparam int NORMAL = 0;
  localparam int ABANDON = 1;
  localparam int REFUND = 2;
  localparam int EARLY_OVERWRITE = 3;
  localparam int LOWER_OVERWRITE = 4;
  localparam int OTHER_ABANDON = 5;
  localparam int REARM = 6;
  localparam int CREDIT_PROBE = 7;
  localparam int LATE_OVERWRITE = 8;
  localparam int WINDOW0_OVERWRITE = 9;
  localparam int STICKY = 10;
  localparam int STANDING_REARM = 11;

  // One window row: arm, write the lower row's last line, then the next block row's first line, which
  // overwrites the upper row. The upper data is the previous lower row, or loaded directly after an abandon.
  task automatic run_step(input int kind, input int spacing, input int length, input bit first_line_pass,
                          input bit load_upper, input int expect_dropped);
    row_record   r;
    logic [27:0] data [21];
    int          abandon_column;
    int          column15;
    int          column0;
    bit          late_done;
    r = new();
    r.number = row_count++;
    r.upper = next_upper;
    r.lower = next_upper + 4'd1;
    r.floor = $urandom;
    r.check_pace = (spacing <= 2) && (kind == NORMAL) && (deny_percent == 0);
    r.expect_dropped = expect_dropped;
    for (int c = 0; c < 64; c++) begin
      random_entry(data);
      r.lower_data[c] = data;
      if (load_upper) begin
        random_entry(data);
        memory[r.upper[0]][c] = data;
      end
      r.upper_data[c] = memory[r.upper[0]][c];
    end
    // Window 0 of this row: B_00 = 1024 (2^29 + 33) - 1023 = 2^39 + 2^15 + 1, whose only sticky bit is bit 0
    if (kind == STICKY) begin
      for (int c = 0; c < 2; c++) begin
        for (int f = 15; f < 21; f++) begin
          r.lower_data[c][f] = 28'd0;
          r.upper_data[c][f] = 28'd0;
        end
        r.lower_data[c][6] = 28'd1 << 27;
        r.upper_data[c][6] = 28'd1 << 27;
      end
      r.lower_data[0][6] = (28'd1 << 27) + 28'd33;
      r.lower_data[0][15] = 28'd1023;
      r.lower_data[0][18] = 28'd1;
      for (int c = 0; c < 2; c++) begin
        memory[r.upper[0]][c] = r.upper_data[c];
      end
    end
    abandon_column = (kind == REFUND) ? 0 : 30;
    late_done = 1'b0;
    column15 = 0;
    column0 = 0;
    for (int t = 0; t < length; t++) begin
      @(negedge clk);
      write_done <= 1'b0;
      window_row_start <= 1'b0;
      row_abandon <= 1'b0;
      if (t == 1) begin
        deny_hold <= 1'b0;
      end
      if (t == 0) begin
        staged_row = r;
        window_row_start <= 1'b1;
        window_upper_row <= r.upper;
        window_lower_row <= r.lower;
        window_row_floor <= r.floor;
      end
      if ((column15 < 64) && (t == 16 + spacing * column15) &&
          !(((kind == ABANDON) || (kind == REFUND)) && (column15 > abandon_column))) begin
        drive_write(r.lower[0], r.lower, 15, column15, r.lower_data[column15]);
        column15++;
      end else if (first_line_pass && (column0 < 64) && (t == 528 + 8 * column0)) begin
        random_entry(data);
        drive_write(r.upper[0], r.lower + 4'd1, 0, column0, data);
        column0++;
      end
      case (kind)
        ABANDON, REFUND: begin
          if (t == 16 + spacing * abandon_column + 5) begin
            row_abandon <= 1'b1;
            abandon_row <= r.lower;
          end
        end
        EARLY_OVERWRITE: begin
          if (t == 3) begin
            random_entry(data);
            drive_write(r.upper[0], r.lower + 4'd1, 0, 3, data);
          end
        end
        LOWER_OVERWRITE: begin
          if (t == 151) begin
            random_entry(data);
            drive_write(r.lower[0], r.lower + 4'd2, 0, 40, data);
          end
        end
        OTHER_ABANDON: begin
          if (t == 101) begin
            row_abandon <= 1'b1;
            abandon_row <= r.lower + 4'd5;
          end
          if (t == 103) begin
            row_abandon <= 1'b1;
            abandon_row <= r.upper;
          end
        end
        LATE_OVERWRITE: begin
          // hold grants, then overwrite the requested column in the cycle before the grant would come
          if (t == 200) begin
            deny_hold <= 1'b1;
          end else if ((t > 200) && ((t % 2) == 1) && deny_hold && read_request && !late_done) begin
            random_entry(data);
            drive_write(r.upper[0], r.lower + 4'd1, 0, read_column, data);
            deny_hold <= 1'b0;
            late_done = 1'b1;
          end
        end
        STANDING_REARM: begin
          if (t == length - 30) begin
            deny_hold <= 1'b1;
          end
        end
        WINDOW0_OVERWRITE: begin
          if (t == 21) begin
            random_entry(data);
            drive_write(r.upper[0], r.lower + 4'd1, 0, 0, data);
          end
        end
        CREDIT_PROBE: begin
          if (t == 400) begin
            check(outstanding == CREDITS, $sformatf("%0d windows in flight with the solver held", outstanding));
            check(r.reads == CREDITS + 1, $sformatf("%0d reads with the solver held", r.reads));
            solver_hold = 1'b0;
          end
        end
        default: begin
        end
      endcase
    end
    @(negedge clk);
    write_done <= 1'b0;
    row_abandon <= 1'b0;
    next_upper = r.lower;
    if (kind != STANDING_REARM) begin
      deny_hold <= 1'b0;
    end
  endtask

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while (((reading_row() != null) || (delivering_row() != null) || (outstanding != 0)) && (waited < limit)) begin
      @(posedge clk);
      waited++;
    end
    repeat (4) @(posedge clk);
  endtask

  initial begin
    logic [31:0] probe;
    inject_error = $test$plusargs("inject_error");

    // reference conversion against known values
    check(to_fp32(0, 0) == 32'h00000000, "to_fp32(0)");
    check(to_fp32(1, 0) == 32'h3F800000, "to_fp32(1)");
    check(to_fp32(-1, 0) == 32'hBF800000, "to_fp32(-1)");
    check(to_fp32(16777217, 0) == 32'h4B800000, "to_fp32(2^24 + 1), tie to even down");
    check(to_fp32(16777219, 0) == 32'h4B800002, "to_fp32(2^24 + 3), tie to even up");
    check(to_fp32(-33554435, 0) == 32'hCC000001, "to_fp32(-(2^25 + 3)), above the tie");
    check(to_fp32((64'sd1 << 40) - 1, 0) == 32'h53800000, "to_fp32(2^40 - 1), carry into the exponent");
    check(to_fp32(1, -10) == 32'h3A800000, "to_fp32(1/1024)");
    check(to_fp32(1047552, -10) == 32'h447FC000, "to_fp32(1023)");
    ties = 0;
    round_ups = 0;
    negatives = 0;

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    check(!busy && !read_request && !window_valid && !window_dropped, "idle after reset");

    // Steps: full rate, the combiner's own pace, a slow solver against the upper bank's deadline, an overwrite
    // in the lower bank, abandons of the lower row and of other rows, window 0 overwritten, a new window row
    // while one is in progress, random grant denial and solver pace, all credits out and back, and a new window
    // row armed while a read of the old one is held off.
    for (int step = 0; step < 24; step++) begin
      int kind;
      int spacing;
      int length;
      bit first_line_pass;
      bit load_upper;
      int expect_dropped;
      bit idle_before;
      bit hold;
      kind = NORMAL;
      spacing = 8;
      length = 1100;
      first_line_pass = 1'b1;
      load_upper = 1'b0;
      expect_dropped = 0;
      idle_before = 1'b0;
      deny_percent = 20;
      data_mode = 0;
      solver_low = 15;
      solver_high = 30;
      hold = 1'b0;
      case (step)
        0: load_upper = 1'b1;
        1: begin
          spacing = 2;
          deny_percent = 0;
          data_mode = 1;
        end
        2: begin
          solver_low = 180;
          solver_high = 260;
          expect_dropped = -1;
        end
        3: begin
          idle_before = 1'b1;
          data_mode = 1;
        end
        4: begin
          kind = LOWER_OVERWRITE;
          solver_low = 100;
          solver_high = 140;
          expect_dropped = -1;
        end
        5: begin
          kind = ABANDON;
          length = 600;
          first_line_pass = 1'b0;
          load_upper = 1'b1;
          idle_before = 1'b1;
          expect_dropped = -1;
        end
        6: begin
          kind = REFUND;
          length = 300;
          first_line_pass = 1'b0;
          load_upper = 1'b1;
          idle_before = 1'b1;
          deny_percent = 0;
          expect_dropped = 63;
        end
        7: begin
          kind = OTHER_ABANDON;
          load_upper = 1'b1;
          idle_before = 1'b1;
        end
        8: begin
          kind = EARLY_OVERWRITE;
          load_upper = 1'b1;
          idle_before = 1'b1;
          expect_dropped = 63;
        end
        9: begin
          kind = REARM;
          spacing = 2;
          length = 300;
          first_line_pass = 1'b0;
          load_upper = 1'b1;
          idle_before = 1'b1;
          hold = 1'b1;
          expect_dropped = 63 - CREDITS;
        end
        10: data_mode = 1;
        11, 12, 13, 14: begin
          idle_before = (step == 11);
          deny_percent = 50;
          solver_low = $urandom_range(10, 120);
          solver_high = solver_low + 40;
          expect_dropped = -1;
        end
        15: begin
          kind = CREDIT_PROBE;
          spacing = 2;
          length = 1400;
          first_line_pass = 1'b0;
          load_upper = 1'b1;
          idle_before = 1'b1;
          hold = 1'b1;
        end
        16: begin
          idle_before = 1'b1;
          data_mode = 1;
        end
        17: begin
          kind = OTHER_ABANDON;
          spacing = 2;
          deny_percent = 0;
          data_mode = 1;
        end
        19: begin
          kind = LATE_OVERWRITE;
          solver_low = 100;
          solver_high = 140;
          idle_before = 1'b1;
          expect_dropped = -1;
        end
        20: begin
          kind = WINDOW0_OVERWRITE;
          load_upper = 1'b1;
          idle_before = 1'b1;
          deny_percent = 0;
          expect_dropped = 63;
        end
        21: begin
          kind = STICKY;
          load_upper = 1'b1;
          idle_before = 1'b1;
        end
        // The grant is held off at the end of step 22 and released in the first cycle of step 23, so the new row
        // is armed while the old row's request stands. Its column 0 is not written until cycle 16.
        22: begin
          kind = STANDING_REARM;
          spacing = 2;
          length = 300;
          first_line_pass = 1'b0;
          load_upper = 1'b1;
          idle_before = 1'b1;
          deny_percent = 0;
          expect_dropped = -1;
        end
        23: begin
          deny_percent = 0;
          expect_dropped = -1;
        end
        default: begin
          idle_before = 1'b1;
        end
      endcase
      if (idle_before) begin
        wait_idle(3000);
      end
      solver_hold = hold;
      run_step(kind, spacing, length, first_line_pass, load_upper, expect_dropped);
    end
    solver_hold = 1'b0;
    wait_idle(3000);

    // every row accounted for
    foreach (rows[i]) begin
      check(rows[i].closed && (rows[i].delivered == fully_read(rows[i])) &&
            (rows[i].delivered + rows[i].dropped == 63),
            $sformatf("row %0d: %0d delivered, %0d dropped", rows[i].number, rows[i].delivered, rows[i].dropped));
      if (rows[i].expect_dropped >= 0) begin
        check(rows[i].dropped == rows[i].expect_dropped, $sformatf("row %0d dropped %0d, expected %0d",
              rows[i].number, rows[i].dropped, rows[i].expect_dropped));
      end
      $display("row %0d: %0d windows, %0d dropped", rows[i].number, rows[i].delivered, rows[i].dropped);
    end
    check(!busy, "busy after the last window");
    check(outstanding == 0, $sformatf("%0d credits not returned", outstanding));
    check(ties > 0, "no rounding tie was exercised");
    check(standing_starts > 0, "no window row was armed against a standing request");
    $display("%0d windows checked, %0d dropped, largest gap at full pace %0d cycles", windows_checked,
             windows_dropped, largest_gap);
    $display("reference conversions: %0d ties, %0d rounded up, %0d negative", ties, round_ups, negatives);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "glm_window_comb_tb failed");
    end
    $finish;
  end

endmodule
