`timescale 1ns / 1ps

// Self-checking top-level testbench of sardana_glm, one run per +test=NAME

import glm_model_pkg::*;

// Error log shared by the bench and its classes
class glm_bench_log;
  static int errors = 0;
  static string first_error = "";
  static string test_name = "";
  static longint cycle = 0;

  static function void fail(string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
    end
    if (errors <= 20) begin
      $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
    end
  endfunction
endclass

// Pixel generator
class glm_pixels;
  static const int RANDOM = 0;
  static const int CORRELATED = 1;
  static const int PIVOT = 2;
  static const int FLAT = 3;
  static const int EXTREME = 4;
  static const int WALSH = 5;
  static const int CANCEL = 6;

  static function int unsigned mix(int unsigned x);
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  static function int clamp(int value);
    if (value < 0) return 0;
    if (value > 1023) return 1023;
    return value;
  endfunction

  // Six channel values of pixel x of a line
  static function void values(int pattern, int seed, int line, int x, output int v [6]);
    int unsigned h [6];
    int column;
    int group;
    int amplitude;
    int sign_a;
    int sign_b;
    int sign_c;
    int gain;
    for (int j = 0; j < 6; j++) begin
      h[j] = mix(mix(32'(seed) * 32'h9E3779B9 + 32'(line) * 32'h85EBCA6B + 32'(x)) + 32'(j) * 32'hC2B2AE35);
    end
    column = x / 16;
    case (pattern)
      CORRELATED: begin
        v[0] = int'(h[0] % 1024);
        v[1] = int'(h[1] % 1024);
        v[2] = int'(h[2] % 1024);
        v[3] = clamp((3 * v[0] + v[1]) / 4 + int'(h[3] % 8));
        v[4] = clamp((2 * v[1] + v[2]) / 3 + int'(h[4] % 8));
        v[5] = clamp(1020 - v[2] + int'(h[5] % 4));
      end
      PIVOT: begin
        // R1 follows R0 with a spread that changes by block column and block
        // row, so d2 spans several decades over a window row
        amplitude = 1 + ((column * 37 + (line / 16) * 11) % 64) * 4;
        v[0] = 128 + int'(h[0] % 768);
        v[1] = clamp(v[0] + int'(h[1] % (2 * amplitude + 1)) - amplitude);
        v[2] = int'(h[2] % 1024);
        v[3] = clamp((v[0] + v[1]) / 2 + int'(h[3] % 16));
        v[4] = clamp(v[1] / 2 + v[2] / 2 + int'(h[4] % 16));
        v[5] = clamp(1019 - v[2] + int'(h[5] % 8));
      end
      FLAT: begin
        // constant, rank-deficient, dependent and low-contrast block columns
        group = (column + 3 * (line / 16)) % 8;
        v[0] = 125 + int'(h[0] % 376);
        v[1] = 125 + int'(h[1] % 376);
        v[2] = int'(h[2] % 1024);
        case (group)
          0, 1: begin
            v[0] = 300;
            v[1] = 301;
            v[2] = 302;
          end
          2, 3: v[1] = v[0];
          4: v[2] = v[0] + v[1] - 250;
          5: begin
            v[0] = 500 + int'(h[0] % 2);
            v[1] = 500 + int'(h[1] % 3);
            v[2] = 500 + int'(h[2] % 2);
          end
          default: ;
        endcase
        v[3] = 2 * v[0] + 3;
        v[4] = (group <= 1) ? 77 : clamp(v[1] / 2 + 200 + int'(h[4] % 4));
        v[5] = (group <= 1) ? 900 : clamp(1023 - v[2]);
      end
      WALSH: begin
        // base + ka*a + kb*b + kc*c with a, b, c = +-1 by the parity of x,
        // x div 2 and the line, as in the model's unit cases, and small
        // integer coefficients per pair of block columns. The sums are then
        // exact small multiples of 2^20, and the solver meets exact
        // cancellations and ties.
        group = column / 2 + 32 * (line / 16);
        for (int j = 0; j < 6; j++) begin
          amplitude = int'(mix(32'(seed) * 32'h27D4EB2F + 32'(group) * 32'h165667B1 + 32'(j)));
          v[j] = 150 + (amplitude & 511) + ((amplitude >> 9) % 61 - 30) * ((x % 2 == 0) ? 1 : -1) +
                 ((amplitude >> 15) % 61 - 30) * (((x / 2) % 2 == 0) ? 1 : -1) +
                 ((amplitude >> 21) % 61 - 30) * ((line % 2 == 0) ? 1 : -1);
        end
        case (group % 4)
          1: v[1] = v[0];
          2: v[3] = 2 * (v[0] % 400) + 3;
          3: v[4] = v[1] + v[2] - 300;
          default: ;
        endcase
        for (int j = 0; j < 6; j++) begin
          v[j] = clamp(v[j]);
        end
      end
      CANCEL: begin
        // Over a pair of block columns, with a, b, c = +-1 by the parity of x, x div 2 and the line:
        // R0 = m0 + g0*a with g0 a power of two, R1 = m1 + g1*a + 9*b, R2 = m2 + g2*a + 5*(b + c) and
        // Tk = mk + hk*a + tk*(b - c). A window on one pair then has covariances of 2^20 times small
        // integers, l21 and l31 are exact, and in y3 = B3k - l31*B1k - l32*y2 the first two terms cancel
        // exactly, which leaves the product l32*y2 to be rounded alone. The values of tk make that product
        // round up on a sticky bit a few places under the round bit.
        group = x / 32;
        for (int j = 0; j < 6; j++) begin
          h[j] = mix(mix(32'(seed) * 32'h27D4EB2F + 32'(group) * 32'h165667B1) + 32'(j) * 32'hC2B2AE35);
        end
        sign_a = (x % 2 == 0) ? 1 : -1;
        sign_b = ((x / 2) % 2 == 0) ? 1 : -1;
        sign_c = (line % 2 == 0) ? 1 : -1;
        v[0] = 200 + int'(h[0] % 600) + (1 << ((h[0] >> 20) % 4)) * sign_a;
        v[1] = 200 + int'(h[1] % 600) + (int'((h[1] >> 20) % 41) - 20) * sign_a + 9 * sign_b;
        v[2] = 200 + int'(h[2] % 600) + (int'((h[2] >> 20) % 41) - 20) * sign_a + 5 * (sign_b + sign_c);
        for (int k = 0; k < 3; k++) begin
          gain = int'((h[3 + k] >> 10) % 7);
          gain = 2 * gain + ((gain < 2) ? 9 : 13);
          gain = h[3 + k][30] ? -gain : gain;
          v[3 + k] = 200 + int'(h[3 + k] % 600) + (int'((h[3 + k] >> 20) % 41) - 20) * sign_a +
                     gain * (sign_b - sign_c);
        end
      end
      EXTREME: begin
        // full-scale block columns, so that every sum reaches its top bits
        group = (column + line / 16) % 6;
        for (int j = 0; j < 6; j++) begin
          v[j] = h[j][0] ? 1023 : 0;
        end
        case (group)
          0: begin
            for (int j = 0; j < 6; j++) begin
              v[j] = 1023;
            end
          end
          1: begin
            v[0] = ((x + line) % 2 == 0) ? 1023 : 0;
            v[1] = 1023 - v[0];
            v[3] = v[0];
            v[4] = 1023 - v[0];
          end
          2: begin
            v[3] = 1023 - v[0];
            v[4] = v[1];
          end
          3: begin
            for (int j = 0; j < 3; j++) begin
              v[j] = 1000 + int'(h[j] % 24);
            end
            v[3] = 1023;
            v[4] = 1023;
            v[5] = 1023;
          end
          4: begin
            for (int j = 0; j < 6; j++) begin
              v[j] = 0;
            end
          end
          default: begin
            for (int j = 0; j < 6; j++) begin
              v[j] = int'(h[j] % 1024);
            end
          end
        endcase
      end
      default: begin
        for (int j = 0; j < 6; j++) begin
          v[j] = int'(h[j] % 1024);
        end
      end
    endcase
  endfunction

  static function logic [119:0] beat_data(int pattern, int seed, int line, int beat);
    logic [119:0] data;
    int v [6];
    for (int p = 0; p < 2; p++) begin
      values(pattern, seed, line, 2 * beat + p, v);
      for (int j = 0; j < 6; j++) begin
        data[20 * j + 10 * p +: 10] = 10'(v[j]);
      end
    end
    return data;
  endfunction
endclass

// Stream builder: each entry is one pix_clk cycle, and every beat that the
// block takes is also given to the model
class glm_stream_builder;
  static const int COMMAND_NONE = 0;
  static const int COMMAND_CTRL = 1;
  static const int COMMAND_FLOOR = 2;

  typedef struct {
    logic        rst_n;
    logic        valid;
    beat_t       beat;
    int          command;
    logic [31:0] value;
    int          row_boundary;
  } cycle_t;

  cycle_t stream [$];
  glm_stream_model model;
  logic model_enable;
  logic [31:0] model_floor;
  logic rst_n;
  int ignore_after_reset;
  int gap_percent;
  int line_seed;
  real period_ns;

  function new(real pix_period_ns);
    model = new();
    model_enable = 1'b0;
    model_floor = FP_ONE;
    rst_n = 1'b1;
    ignore_after_reset = 0;
    gap_percent = 0;
    line_seed = 0;
    period_ns = pix_period_ns;
  endfunction

  function void push_cycle(logic valid, beat_t b);
    cycle_t entry;
    entry.rst_n = rst_n;
    entry.valid = valid;
    entry.beat = b;
    entry.command = COMMAND_NONE;
    entry.value = 0;
    entry.row_boundary = -1;
    stream.push_back(entry);
    if (valid && rst_n && ignore_after_reset == 0) begin
      model.beat(b, model_enable, model_floor);
    end
    if (rst_n && ignore_after_reset > 0) begin
      ignore_after_reset--;
    end
  endfunction

  function void push_idle(int cycles);
    beat_t b;
    b = '0;
    for (int i = 0; i < cycles; i++) begin
      push_cycle(1'b0, b);
    end
  endfunction

  // A configuration write, issued when the driver reaches it, then enough idle
  // cycles that it is in force for the next swath start
  function void push_command(int command, logic [31:0] value);
    push_idle(1);
    stream[$].command = command;
    stream[$].value = value;
    if (command == COMMAND_CTRL) begin
      model_enable = value[0];
    end else begin
      model_floor = value;
    end
    push_idle(int'(250.0 / period_ns) + 20);
  endfunction

  // pix_rst_n low in mid-stream, and the three cycles after it are not taken
  function void push_pix_reset(int low_cycles);
    model.pix_reset();
    rst_n = 1'b0;
    push_idle(1);
    stream[$].row_boundary = model.rows.size();
    push_idle(low_cycles - 1);
    rst_n = 1'b1;
    ignore_after_reset = 3;
  endfunction

  // One line of the given number of beats, with markers and gaps
  function void push_line(int pattern, int seed, int line, int beats, logic swath_start, logic swath_end,
                          int mid_start_beat, int mid_end_beat, int inside_gaps);
    beat_t b;
    int unsigned h;
    int gaps_left;
    gaps_left = inside_gaps;
    for (int i = 0; i < beats; i++) begin
      if (i > 0) begin
        h = glm_pixels::mix(32'(line_seed) * 32'h2545F491 + 32'(i));
        line_seed++;
        if (gaps_left > 0 && (h % 32'(beats - i + 1)) < 32'(gaps_left)) begin
          push_idle(1);
          gaps_left--;
        end else if (int'(h % 100) < gap_percent) begin
          push_idle(1 + int'((h >> 8) % 3));
        end
      end
      b.data = glm_pixels::beat_data(pattern, seed, line, i);
      b.line_start = (i == 0);
      b.swath_start = (swath_start && i == 0) || i == mid_start_beat;
      b.swath_end = (swath_end && i == beats - 1) || i == mid_end_beat;
      push_cycle(1'b1, b);
    end
    push_idle(gaps_left);
  endfunction

  // A swath of lines, back to back unless line_period is above 512
  function void push_swath(int pattern, int seed, int lines, logic with_end, int line_period);
    int idle;
    for (int y = 0; y < lines; y++) begin
      idle = (line_period > LINE_BEATS) ? line_period - LINE_BEATS + (y % 2) : 0;
      push_line(pattern, seed, y, LINE_BEATS, y == 0, with_end && y == lines - 1, -1, -1, idle / 2);
      push_idle(idle - idle / 2);
    end
  endfunction

  function void push_stray(int count, logic end_on_last);
    beat_t b;
    for (int i = 0; i < count; i++) begin
      b.data = 120'(i * 7919);
      b.line_start = 1'b0;
      b.swath_start = 1'b0;
      b.swath_end = end_on_last && i == count - 1;
      push_cycle(1'b1, b);
    end
  endfunction

  // Tokens as in the model's unit cases: L a line, S a line with the swath
  // start, a count before and a length after, suffixes e (end on the last
  // beat), m (start on beat 100) and z (end on beat 100), xN stray beats, and
  // ! and + to write CTRL.ENABLE low and high
  function void push_tokens(string text, int pattern, int seed);
    string token;
    int line;
    line = 0;
    token = "";
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == " ") begin
        if (token.len() > 0) begin
          push_token(token, pattern, seed, line);
        end
        token = "";
      end else begin
        token = {token, string'(text[i])};
      end
    end
  endfunction

  function void push_token(string token, int pattern, int seed, ref int line);
    int position;
    int repeat_count;
    int beats;
    byte letter;
    logic end_marker;
    logic mid_start;
    logic mid_end;
    if (token == "!") begin
      push_command(COMMAND_CTRL, 32'd0);
      return;
    end
    if (token == "+") begin
      push_command(COMMAND_CTRL, 32'd1);
      return;
    end
    position = 0;
    repeat_count = 0;
    while (position < token.len() && token[position] >= "0" && token[position] <= "9") begin
      repeat_count = repeat_count * 10 + int'(token[position] - "0");
      position++;
    end
    if (repeat_count == 0) begin
      repeat_count = 1;
    end
    letter = token[position];
    position++;
    beats = 0;
    while (position < token.len() && token[position] >= "0" && token[position] <= "9") begin
      beats = beats * 10 + int'(token[position] - "0");
      position++;
    end
    end_marker = 1'b0;
    mid_start = 1'b0;
    mid_end = 1'b0;
    while (position < token.len()) begin
      if (token[position] == "e") end_marker = 1'b1;
      if (token[position] == "m") mid_start = 1'b1;
      if (token[position] == "z") mid_end = 1'b1;
      position++;
    end
    for (int r = 0; r < repeat_count; r++) begin
      if (letter == "x") begin
        push_stray((beats == 0) ? 1 : beats, end_marker);
      end else begin
        if (letter == "S") begin
          line = 0;
        end
        push_line(pattern, seed, line, (beats == 0) ? LINE_BEATS : beats, letter == "S", end_marker,
                  mid_start ? 100 : -1, mid_end ? 100 : -1, 0);
        line++;
      end
    end
  endfunction

  // A scratch model that has seen a whole enabled swath, for its windows' pivots
  static function glm_stream_model scratch_swath(int pattern, int seed, int lines);
    glm_stream_model scratch;
    beat_t b;
    scratch = new();
    for (int y = 0; y < lines; y++) begin
      for (int i = 0; i < LINE_BEATS; i++) begin
        b.data = glm_pixels::beat_data(pattern, seed, y, i);
        b.line_start = (i == 0);
        b.swath_start = (y == 0 && i == 0);
        b.swath_end = (y == lines - 1 && i == LINE_BEATS - 1);
        scratch.beat(b, 1'b1, QUIET_NAN);
      end
    end
    return scratch;
  endfunction

  // Median over a swath's windows of the smallest of d1, d2 and d3, to
  // place a floor among them
  static function logic [31:0] median_pivot(int pattern, int seed, int lines);
    glm_stream_model scratch;
    logic [31:0] pivots [$];
    logic [31:0] smallest;
    scratch = scratch_swath(pattern, seed, lines);
    foreach (scratch.rows[r]) begin
      for (int c = 0; c < WINDOWS; c++) begin
        smallest = 32'h7F80_0000;
        for (int p = 0; p < 3; p++) begin
          if (!scratch.rows[r].window[c].pivot[p][31] &&
              scratch.rows[r].window[c].pivot[p][30:0] < smallest[30:0]) begin
            smallest = scratch.rows[r].window[c].pivot[p];
          end
        end
        pivots.push_back(smallest);
      end
    end
    pivots.sort();
    return pivots[pivots.size() / 2];
  endfunction

  // A floor one step above the smallest pivot of a window in the first window
  // row, which makes that window flat, or equal to it, which does not. Of the
  // windows whose three pivots are positive normal numbers, we take the one
  // whose floor has the most mantissa bits set (above) or clear (equal), so
  // that a floor bit lost or stuck on its way to the compare changes the
  // window's result.
  static function logic [31:0] boundary_floor(int pattern, int seed, int lines, logic above, output int window);
    glm_stream_model scratch;
    logic [31:0] pivot [3];
    logic [31:0] floor;
    logic [31:0] best;
    int score;
    int best_score;
    scratch = scratch_swath(pattern, seed, lines);
    best = FP_ONE;
    best_score = -1;
    window = -1;
    for (int c = 0; c < WINDOWS; c++) begin
      pivot = scratch.rows[0].window[c].pivot;
      if (pivot_is_flat(pivot[0], QUIET_NAN) || pivot_is_flat(pivot[1], QUIET_NAN) ||
          pivot_is_flat(pivot[2], QUIET_NAN)) begin
        continue;
      end
      floor = pivot[0];
      for (int p = 1; p < 3; p++) begin
        if (pivot[p][30:0] < floor[30:0]) begin
          floor = pivot[p];
        end
      end
      if (above) begin
        floor = floor + 32'd1;
      end
      score = above ? $countones(floor[22:0]) : 23 - $countones(floor[22:0]);
      if (score > best_score && floor[30:23] != 8'hFF) begin
        best = floor;
        best_score = score;
        window = c;
      end
    end
    return best;
  endfunction
endclass

// Window checker: matches each taken window to the model's rows, in order
class glm_window_checker;
  glm_stream_model model;
  int row_pointer;
  int next_window;
  int row_delivered [$];
  int dropped_before_pointer;
  int windows_checked;
  int windows_delivered;
  int flat_delivered;
  int expected_channel;
  int current_window;
  logic current_flat;
  logic [127:0] current_beats [3];

  function new(glm_stream_model stream_model);
    model = stream_model;
    windows_checked = 0;
    restart(0);
  endfunction

  // after pix_rst_n: rows before the boundary are gone, counters restart
  function void restart(int boundary);
    row_pointer = boundary;
    dropped_before_pointer = 0;
    next_window = 0;
    windows_delivered = 0;
    flat_delivered = 0;
    expected_channel = 0;
    grow();
  endfunction

  function void grow();
    while (row_delivered.size() < model.rows.size()) begin
      row_delivered.push_back(0);
    end
  endfunction

  function int dropped();
    int total;
    grow();
    total = dropped_before_pointer;
    for (int r = row_pointer; r < model.rows.size(); r++) begin
      total += WINDOWS - row_delivered[r];
    end
    return total;
  endfunction

  function int rows_complete();
    int count;
    count = 0;
    foreach (row_delivered[r]) begin
      if (row_delivered[r] == WINDOWS) count++;
    end
    return count;
  endfunction

  function void close_rows_to(int row);
    while (row_pointer < row) begin
      dropped_before_pointer += WINDOWS - row_delivered[row_pointer];
      row_pointer++;
    end
  endfunction

  static function string beat_text(logic [127:0] beat);
    return $sformatf("x1 %h x2 %h x3 %h o %h", beat[31:0], beat[63:32], beat[95:64], beat[127:96]);
  endfunction

  function logic window_matches(int row, int window);
    for (int k = 0; k < 3; k++) begin
      if (model.rows[row].window[window].beat[k] !== current_beats[k]) begin
        return 1'b0;
      end
    end
    return model.rows[row].window[window].flat === current_flat;
  endfunction

  // A whole window has been taken: find its row and compare it
  function void match_window();
    int found;
    int primary;
    grow();
    found = -1;
    primary = -1;
    for (int r = row_pointer; r < model.rows.size(); r++) begin
      if ((r == row_pointer && current_window == next_window) || (r > row_pointer && current_window == 0)) begin
        if (primary < 0) begin
          primary = r;
        end
        if (window_matches(r, current_window)) begin
          found = r;
          break;
        end
      end
    end
    windows_delivered++;
    flat_delivered += int'(current_flat);
    if (found < 0) begin
      if (primary < 0) begin
        glm_bench_log::fail($sformatf("window %0d out of order or with none due (row %0d, next %0d, %0d rows)",
                                      current_window, row_pointer, next_window, model.rows.size()));
        return;
      end
      glm_bench_log::fail($sformatf("window %0d of swath %0d window row %0d differs: flat %b, expected %b",
                                    current_window, model.rows[primary].swath, model.rows[primary].row, current_flat,
                                    model.rows[primary].window[current_window].flat));
      for (int k = 0; k < 3; k++) begin
        if (current_beats[k] !== model.rows[primary].window[current_window].beat[k]) begin
          $display("  channel %0d got      %s", k, beat_text(current_beats[k]));
          $display("  channel %0d expected %s", k, beat_text(model.rows[primary].window[current_window].beat[k]));
        end
      end
      found = primary;
    end
    if (found > row_pointer) begin
      close_rows_to(found);
    end
    if (current_window >= model.rows[found].usable) begin
      glm_bench_log::fail($sformatf("window %0d came out although its block column was never complete",
                                    current_window));
    end
    windows_checked++;
    row_delivered[found] = current_window + 1;
    next_window = current_window + 1;
    if (next_window == WINDOWS) begin
      close_rows_to(found + 1);
      next_window = 0;
    end
  endfunction

  function void take_beat(logic [1:0] channel, logic [5:0] window, logic [127:0] data, logic last, logic flat);
    if (channel != 2'(expected_channel)) begin
      glm_bench_log::fail($sformatf("channel %0d where channel %0d was due", channel, expected_channel));
      expected_channel = 0;
      return;
    end
    if (channel == 2'd0) begin
      current_window = int'(window);
      current_flat = flat;
    end else if (int'(window) != current_window || flat !== current_flat) begin
      glm_bench_log::fail($sformatf("window %0d channel %0d does not continue window %0d (flat %b, %b)", window,
                                    channel, current_window, flat, current_flat));
    end
    if (window > 6'd62) begin
      glm_bench_log::fail($sformatf("coef_window %0d is out of range", window));
    end
    if (last !== (channel == 2'd2 && window == 6'd62)) begin
      glm_bench_log::fail($sformatf("coef_last %b on window %0d channel %0d", last, window, channel));
    end
    current_beats[channel] = data;
    expected_channel = (expected_channel + 1) % 3;
    if (channel == 2'd2) begin
      match_window();
    end
  endfunction
endclass

module sardana_glm_tb;

  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real WATCHDOG_NS = 400_000.0;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_FLOOR = 12'h008;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h010;
  localparam logic [11:0] ADDRESS_STATUS = 12'h014;
  localparam logic [11:0] ADDRESS_SWATHS = 12'h020;
  localparam logic [11:0] ADDRESS_LINES_DISCARDED = 12'h024;
  localparam logic [11:0] ADDRESS_MARKER_ERRORS = 12'h028;
  localparam logic [11:0] ADDRESS_WINDOWS_DONE = 12'h02C;
  localparam logic [11:0] ADDRESS_WINDOWS_DROPPED = 12'h030;
  localparam logic [11:0] ADDRESS_FLAT_WINDOWS = 12'h034;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  // Ports

  logic         pix_clk;
  logic         pix_rst_n;
  logic         pix_valid;
  logic [119:0] pix_data;
  logic         pix_line_start;
  logic         pix_swath_start;
  logic         pix_swath_end;
  logic         coef_valid;
  logic         coef_ready;
  logic [127:0] coef_data;
  logic [1:0]   coef_channel;
  logic [5:0]   coef_window;
  logic         coef_last;
  logic         coef_flat;
  logic         hclk;
  logic         hresetn;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [2:0]   hburst;
  logic [3:0]   hprot;
  logic [31:0]  hwdata;
  logic         hready;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         irq;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  logic hready_hold;
  assign hready = hreadyout && !hready_hold;

  sardana_glm dut (
    .pix_clk         (pix_clk),
    .pix_rst_n       (pix_rst_n),
    .pix_valid       (pix_valid),
    .pix_data        (pix_data),
    .pix_line_start  (pix_line_start),
    .pix_swath_start (pix_swath_start),
    .pix_swath_end   (pix_swath_end),
    .coef_valid      (coef_valid),
    .coef_ready      (coef_ready),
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
    .hsize           (hsize),
    .hburst          (hburst),
    .hprot           (hprot),
    .hwdata          (hwdata),
    .hready          (hready),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .irq             (irq),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Run state

  string test_name;
  real pix_period_ns;
  longint pix_cycle;
  logic run_done;
  glm_stream_builder builder;
  glm_window_checker window_check;

  function automatic void fail(string message);
    glm_bench_log::cycle = pix_cycle;
    glm_bench_log::fail(message);
  endfunction

  task automatic finish_run();
    if (run_done) begin
      return;
    end
    run_done = 1'b1;
    $display("%s: %0d errors, %0d windows checked, %0d dropped", test_name, glm_bench_log::errors,
             (window_check == null) ? 0 : window_check.windows_checked,
             (window_check == null) ? 0 : window_check.dropped());
    if (glm_bench_log::errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %s", test_name, glm_bench_log::first_error);
    end
    $finish;
  endtask

  // Clocks and watchdog

  initial begin
    pix_clk = 1'b0;
    #0.1;
    forever begin
      #(pix_period_ns / 2.0) pix_clk = ~pix_clk;
    end
  end

  initial begin
    hclk = 1'b0;
    #0.3;
    forever begin
      #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
    end
  end

  always @(posedge pix_clk) begin
    pix_cycle <= pix_cycle + 1;
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  // Driver and comparator, both on the falling edge of pix_clk

  typedef struct {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0]  size;
  } ahb_request_t;

  ahb_request_t ahb_requests [$];
  logic [31:0] ahb_read_data [int];
  logic ahb_error [int];
  int ahb_issued;
  int ahb_completed;
  event ahb_done;

  int line_starts;
  longint first_line_cycle;
  longint last_line_cycle;
  int ready_period;
  logic ready_low;
  logic ready_random;
  int ready_gap;
  int reset_low_edges;
  logic monitor_reset;
  logic previous_offered;
  logic [127:0] previous_data;
  logic [1:0] previous_channel;
  logic [5:0] previous_window;
  logic previous_last;
  logic previous_flat;

  initial begin
    glm_stream_builder::cycle_t entry;
    logic stream_waiting;
    pix_valid = 1'b0;
    pix_data = '0;
    pix_line_start = 1'b0;
    pix_swath_start = 1'b0;
    pix_swath_end = 1'b0;
    coef_ready = 1'b0;
    previous_offered = 1'b0;
    forever begin
      @(negedge pix_clk);
      stream_waiting = 1'b0;
      if (builder != null) begin
        stream_waiting = builder.stream.size() > 0;
      end
      if (stream_waiting) begin
        entry = builder.stream.pop_front();
        pix_rst_n = entry.rst_n;
        pix_valid = entry.valid;
        pix_data = entry.beat.data;
        pix_line_start = entry.valid && entry.beat.line_start;
        pix_swath_start = entry.valid && entry.beat.swath_start;
        pix_swath_end = entry.valid && entry.beat.swath_end;
        if (entry.command != 0) begin
          ahb_requests.push_back('{1'b1,
                                   (entry.command == glm_stream_builder::COMMAND_CTRL) ? ADDRESS_CTRL : ADDRESS_FLOOR,
                                   entry.value, 3'd2});
          ahb_issued++;
        end
        if (entry.row_boundary >= 0) begin
          monitor_reset = 1'b1;
          window_check.restart(entry.row_boundary);
        end
        if (entry.valid && entry.beat.line_start) begin
          if (line_starts == 0) begin
            first_line_cycle = pix_cycle;
          end
          last_line_cycle = pix_cycle;
          line_starts++;
        end
      end else begin
        pix_valid = 1'b0;
        pix_line_start = 1'b0;
        pix_swath_start = 1'b0;
        pix_swath_end = 1'b0;
      end
      if (pix_rst_n) begin
        monitor_reset = 1'b0;
      end
      if (ready_random) begin
        // high in at least one cycle of every four, at random
        coef_ready = pix_rst_n && ready_gap == 0;
        ready_gap = (ready_gap > 0) ? ready_gap - 1 : int'(glm_pixels::mix(32'(pix_cycle)) % 4);
      end else begin
        coef_ready = pix_rst_n && !ready_low && (ready_period <= 1 || (pix_cycle % longint'(ready_period)) == 0);
      end

      // sample late in the cycle, as the next rising edge will see it
      #(pix_period_ns / 4.0);
      if (!pix_rst_n || monitor_reset || window_check == null) begin
        if (reset_low_edges >= 3 && coef_valid !== 1'b0) begin
          fail("coef_valid is still high after the third edge with pix_rst_n low");
        end
        previous_offered = 1'b0;
        if (window_check != null) begin
          window_check.expected_channel = 0;
        end
      end else begin
        if (coef_valid !== 1'b0 && coef_valid !== 1'b1) begin
          fail("coef_valid is unknown");
        end
        if (previous_offered && (coef_valid !== 1'b1 || coef_data !== previous_data ||
                                 coef_channel !== previous_channel || coef_window !== previous_window ||
                                 coef_last !== previous_last || coef_flat !== previous_flat)) begin
          fail("an offered coefficient beat changed before it was taken");
        end
        if (coef_valid === 1'b1 && coef_ready) begin
          glm_bench_log::cycle = pix_cycle;
          window_check.take_beat(coef_channel, coef_window, coef_data, coef_last, coef_flat);
        end
        previous_offered = coef_valid === 1'b1 && !coef_ready;
        previous_data = coef_data;
        previous_channel = coef_channel;
        previous_window = coef_window;
        previous_last = coef_last;
        previous_flat = coef_flat;
      end
    end
  end

  always @(posedge pix_clk) begin
    if (!pix_rst_n) begin
      reset_low_edges <= reset_low_edges + 1;
    end else begin
      reset_low_edges <= 0;
    end
  end

  // AHB-Lite manager. One process runs every queued transfer: inputs change
  // on the falling edge of hclk, outputs are sampled a quarter period before
  // the rising edge. Special sequences take the bus with ahb_lock.
  logic ahb_lock;

  task automatic ahb_idle_bus();
    hsel = 1'b0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    haddr = '0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
  endtask

  initial begin
    ahb_request_t request;
    int wait_cycles;
    logic error;
    forever begin
      @(negedge hclk);
      if (ahb_requests.size() == 0 || ahb_lock) begin
        continue;
      end
      ahb_lock = 1'b1;
      request = ahb_requests.pop_front();
      hsel = 1'b1;
      haddr = request.address;
      htrans = HTRANS_NONSEQ;
      hwrite = request.write;
      hsize = request.size;
      // hburst and hprot are not used, so they change from transfer to transfer
      hburst = 3'(ahb_completed);
      hprot = 4'(ahb_completed * 5);
      @(negedge hclk);
      ahb_idle_bus();
      hwdata = request.write ? request.data : 32'hDEAD_BEEF;
      wait_cycles = 0;
      error = 1'b0;
      forever begin
        #(HCLK_PERIOD_NS / 4.0);
        if (hreadyout === 1'b1) begin
          break;
        end
        if (hresp !== 1'b1) begin
          fail($sformatf("wait state without ERROR at %h", request.address));
        end
        error = 1'b1;
        wait_cycles++;
        if (wait_cycles > 4) begin
          fail($sformatf("hreadyout low for more than four cycles at %h", request.address));
          break;
        end
        @(negedge hclk);
      end
      if (error && (hresp !== 1'b1 || wait_cycles != 1)) begin
        fail($sformatf("ERROR response at %h is not two cycles long", request.address));
      end
      if (!error && hresp !== 1'b0) begin
        fail($sformatf("one-cycle ERROR response at %h", request.address));
      end
      ahb_read_data[ahb_completed] = hrdata;
      ahb_error[ahb_completed] = error;
      ahb_completed++;
      ahb_lock = 1'b0;
      -> ahb_done;
    end
  end

  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, output logic [31:0] read_data, output logic error);
    int ticket;
    ticket = ahb_issued;
    ahb_issued++;
    ahb_requests.push_back('{write, address, data, size});
    while (ahb_completed <= ticket) begin
      @(ahb_done);
    end
    read_data = ahb_read_data[ticket];
    error = ahb_error[ticket];
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    ahb_transfer(1'b1, address, data, 3'd2, unused, error);
    if (error) begin
      fail($sformatf("write to %h gave ERROR", address));
    end
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    ahb_transfer(1'b0, address, 32'h0, 3'd2, data, error);
    if (error) begin
      fail($sformatf("read of %h gave ERROR", address));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                 input string label);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", label, address, data, expected, mask));
    end
  endtask

  task automatic ahb_acquire();
    while (ahb_lock || ahb_requests.size() > 0) begin
      @(negedge hclk);
    end
    ahb_lock = 1'b1;
  endtask

  // Run helpers

  task automatic wait_ns(real ns);
    #(ns);
  endtask

  task automatic wait_pix_cycles(int cycles);
    repeat (cycles) @(negedge pix_clk);
  endtask

  // A wait() on the count would be polled at every evaluation in Verilator,
  // which made the runs five times slower.
  task automatic wait_lines(int count);
    while (line_starts < count) begin
      @(negedge pix_clk);
    end
  endtask

  task automatic reset_all();
    pix_rst_n = 1'b0;
    hresetn = 1'b0;
    ahb_idle_bus();
    hwdata = '0;
    wait_pix_cycles(12);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge pix_clk);
    pix_rst_n = 1'b1;
    builder = new(pix_period_ns);
    window_check = new(builder.model);
    // the first configuration copy takes up to 100 ns
    wait_ns(250.0);
  endtask

  task automatic configure(logic enable, logic [31:0] floor, logic [3:0] irq_enable);
    ahb_write(ADDRESS_CTRL, {31'd0, enable});
    ahb_write(ADDRESS_FLOOR, floor);
    ahb_write(ADDRESS_IRQ_ENABLE, {28'd0, irq_enable});
    builder.model_enable = enable;
    builder.model_floor = floor;
    wait_ns(250.0);
  endtask

  task automatic drain_stream();
    while (builder.stream.size() > 0) begin
      @(negedge pix_clk);
    end
    wait_pix_cycles(4);
  endtask

  // Wait for the stream and the burst, and for the counter copy
  task automatic wait_quiet(int limit_cycles);
    logic [31:0] status;
    int waited;
    drain_stream();
    waited = 0;
    do begin
      wait_pix_cycles(64);
      waited += 64;
      ahb_read(ADDRESS_STATUS, status);
    end while (status[0] && waited < limit_cycles);
    if (status[0]) begin
      fail($sformatf("STATUS.BUSY still high %0d cycles after the last beat", waited));
    end
    wait_ns(300.0);
  endtask

  task automatic check_counters(string label);
    expect_register(ADDRESS_SWATHS, 32'hFFFF, 32'(builder.model.swaths), {label, " SWATHS"});
    expect_register(ADDRESS_LINES_DISCARDED, 32'hFFFF, 32'(builder.model.lines_discarded), {label, " LINES_DISCARDED"});
    expect_register(ADDRESS_MARKER_ERRORS, 32'hFFFF, 32'(builder.model.marker_errors), {label, " MARKER_ERRORS"});
    expect_register(ADDRESS_WINDOWS_DONE, 32'hFFFF, 32'(window_check.windows_delivered), {label, " WINDOWS_DONE"});
    expect_register(ADDRESS_WINDOWS_DROPPED, 32'hFFFF, 32'(window_check.dropped()), {label, " WINDOWS_DROPPED"});
    expect_register(ADDRESS_FLAT_WINDOWS, 32'hFFFF, 32'(window_check.flat_delivered), {label, " FLAT_WINDOWS"});
    if (window_check.expected_channel != 0) begin
      fail($sformatf("%s: a window stopped after channel %0d", label, window_check.expected_channel - 1));
    end
  endtask

  // IRQ_STATUS from the counters, with no clear since reset
  task automatic check_interrupts(string label, logic [3:0] enable);
    logic [3:0] expected;
    expected = {builder.model.lines_discarded != 0, builder.model.marker_errors != 0, window_check.dropped() != 0,
                builder.model.swaths != 0};
    expect_register(ADDRESS_IRQ_STATUS, 32'hF, 32'(expected), {label, " IRQ_STATUS"});
    @(negedge hclk);
    if (irq !== |(expected & enable)) begin
      fail($sformatf("%s: irq %b with IRQ_STATUS %b and IRQ_ENABLE %b", label, irq, expected, enable));
    end

    // each enable bit alone
    for (int i = 0; i <= 4; i++) begin
      ahb_write(ADDRESS_IRQ_ENABLE, (i < 4) ? (32'd1 << i) : 32'd0);
      repeat (3) @(negedge hclk);
      if (irq !== ((i < 4) ? expected[i] : 1'b0)) begin
        fail($sformatf("%s: irq %b with IRQ_STATUS %b and IRQ_ENABLE bit %0d alone", label, irq, expected, i));
      end
    end
    ahb_write(ADDRESS_IRQ_ENABLE, {28'd0, enable});
  endtask

  // Runs

  task automatic run_workload();
    int reads;
    int measured;
    int slack;
    real cycles_per_line;
    configure(1'b1, FP_ONE, 4'hF);
    ready_period = 4;
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    builder.push_swath(glm_pixels::CORRELATED, 11, 64, 1'b1, LINE_BEATS);
    wait_lines(10);
    expect_register(ADDRESS_STATUS, 32'h1, 32'h1, "STATUS.BUSY in a swath");
    wait_quiet(20000);
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    check_counters("workload");
    check_interrupts("workload", 4'hF);
    if (builder.model.rows.size() != 3 || window_check.rows_complete() != 3) begin
      fail($sformatf("%0d of %0d window rows complete, 3 expected", window_check.rows_complete(),
                     builder.model.rows.size()));
    end
    if (builder.model.lines_discarded != 0 || builder.model.marker_errors != 0 || builder.model.swaths != 1) begin
      fail("the model saw an error in the workload stream");
    end
    cycles_per_line = real'(last_line_cycle - first_line_cycle) / real'(line_starts - 1);
    if (glm_bench_log::errors == 0 && window_check.dropped() == 0 && window_check.windows_checked == 189) begin
      if (cycles_per_line == real'(int'(cycles_per_line)) && int'(cycles_per_line) % 4 == 0) begin
        $display("FIGURE window_cycles %0d", int'(cycles_per_line) / 4);
      end else begin
        $display("FIGURE window_cycles %.2f", cycles_per_line / 4.0);
      end
    end
    slack = glm_sram_trace_pkg::read_slack_cycles(pix_period_ns, reads, measured);
    $display("read slack: %0d combiner reads, %0d followed by a write", reads, measured);
    if (measured > 0) begin
      $display("FIGURE read_slack_cycles %0d", slack);
      if (slack <= 0) begin
        fail($sformatf("read slack %0d cycles", slack));
      end
    end else begin
      $display("NOTE read slack not measured: the SRAM model records no combiner read");
    end
  endtask

  task automatic run_idle();
    configure(1'b1, FP_ONE, 4'hF);
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    wait_pix_cycles(4000);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    expect_register(ADDRESS_STATUS, 32'h3, 32'h0, "idle STATUS");
    check_counters("idle");
    check_interrupts("idle", 4'hF);
    if (window_check.windows_delivered != 0) begin
      fail("a window came out with no input");
    end
  endtask

  // one beat in 8, then in 5, 6 and 7, so that reads meet overwrites at many phases
  task automatic run_slow_consumer();
    int paces [4];
    paces = '{8, 5, 6, 7};
    configure(1'b1, FP_ONE, 4'h2);
    foreach (paces[i]) begin
      ready_period = paces[i];
      builder.push_swath(glm_pixels::RANDOM, 21 + i, 48, 1'b1, LINE_BEATS);
      wait_quiet(40000);
    end
    check_counters("slow_consumer");
    check_interrupts("slow_consumer", 4'h2);
    if (window_check.dropped() == 0) begin
      fail("one beat in eight dropped no window");
    end
    if (window_check.windows_checked == 0) begin
      fail("no window was delivered");
    end
  endtask

  task automatic run_ready_low();
    configure(1'b1, FP_ONE, 4'h2);
    ready_period = 4;
    builder.push_swath(glm_pixels::RANDOM, 31, 48, 1'b1, LINE_BEATS);
    // hold coef_ready low from the start of line 31 (the first burst) to line 47
    fork
      begin
        wait_lines(32);
        ready_low = 1'b1;
        wait_lines(48);
        ready_low = 1'b0;
      end
    join_none
    wait_quiet(40000);
    check_counters("ready_low");
    check_interrupts("ready_low", 4'h2);
    if (window_check.dropped() == 0) begin
      fail("holding coef_ready low through a burst dropped no window");
    end
    if (window_check.row_delivered.size() < 2 || window_check.row_delivered[1] != WINDOWS) begin
      fail("the second window row was not delivered whole");
    end
  endtask

  task automatic run_back_to_back();
    logic [31:0] floor_first;
    logic [31:0] floor_second;
    int between;
    window_result_t late;
    floor_first = FP_ONE;
    floor_second = glm_stream_builder::median_pivot(glm_pixels::PIVOT, 41, 48);
    $display("floors %h and %h", floor_first, floor_second);
    configure(1'b1, floor_first, 4'hF);
    ready_period = 4;
    builder.push_swath(glm_pixels::PIVOT, 41, 48, 1'b1, LINE_BEATS);
    builder.model_floor = floor_second;
    builder.push_swath(glm_pixels::PIVOT, 42, 48, 1'b1, LINE_BEATS);
    // the second floor is written in the middle of the first swath
    fork
      begin
        wait_lines(24);
        ahb_write(ADDRESS_FLOOR, floor_second);
      end
    join_none
    wait_quiet(20000);
    check_counters("back_to_back");
    check_interrupts("back_to_back", 4'hF);
    if (builder.model.rows.size() != 4 || window_check.rows_complete() != 4) begin
      fail($sformatf("%0d of %0d window rows complete, 4 expected", window_check.rows_complete(),
                     builder.model.rows.size()));
    end

    // windows of the first swath's last row, read after the second swath
    // started, whose smallest pivot lies between the two floors
    between = 0;
    for (int c = 40; c < WINDOWS; c++) begin
      late = builder.model.rows[1].window[c];
      if (!late.flat && (pivot_is_flat(late.pivot[0], floor_second) || pivot_is_flat(late.pivot[1], floor_second) ||
                         pivot_is_flat(late.pivot[2], floor_second))) begin
        between++;
      end
    end
    $display("back_to_back: %0d of windows 40 to 62 of the first swath's last row lie between the floors", between);
    if (between == 0) begin
      fail("no late window of the first swath's last row lies between the floors");
    end
  endtask

  task automatic run_markers();
    configure(1'b1, FP_ONE, 4'hF);
    ready_period = 4;
    builder.push_tokens({"x3 L x2 S Lm Lz 29L 3L Le x1 x1e S 30L L200 2L ! S 2L + S 17L Se L100 L Le x2"},
                glm_pixels::RANDOM, 51);
    wait_quiet(20000);
    check_counters("markers");
    check_interrupts("markers", 4'hF);
    $display("markers: %0d marker errors, %0d lines discarded, %0d swaths, %0d window rows",
             builder.model.marker_errors, builder.model.lines_discarded, builder.model.swaths,
             builder.model.rows.size());
    if (builder.model.rows.size() != 2 || builder.model.rows[1].usable != 24) begin
      fail("the marker sequence did not build the intended window rows");
    end
  endtask

  task automatic run_flat();
    logic [31:0] floor_mid;
    logic [31:0] boundary [2];
    int boundary_window [2];
    int flat_expected;
    floor_mid = glm_stream_builder::median_pivot(glm_pixels::FLAT, 61, 32);
    boundary[0] = glm_stream_builder::boundary_floor(glm_pixels::PIVOT, 65, 32, 1'b1, boundary_window[0]);
    boundary[1] = glm_stream_builder::boundary_floor(glm_pixels::PIVOT, 66, 32, 1'b0, boundary_window[1]);
    $display("floor %h, %h above the pivot of window %0d, %h at the pivot of window %0d", floor_mid, boundary[0],
             boundary_window[0], boundary[1], boundary_window[1]);
    configure(1'b1, floor_mid, 4'hF);
    ready_period = 4;
    builder.push_swath(glm_pixels::FLAT, 61, 32, 1'b1, LINE_BEATS);
    builder.push_command(glm_stream_builder::COMMAND_FLOOR, 32'h7F80_0000);
    builder.push_swath(glm_pixels::FLAT, 62, 32, 1'b1, LINE_BEATS);
    builder.push_command(glm_stream_builder::COMMAND_FLOOR, 32'h7FC0_0001);
    builder.push_swath(glm_pixels::FLAT, 63, 32, 1'b1, LINE_BEATS);
    builder.push_command(glm_stream_builder::COMMAND_FLOOR, 32'hBF80_0000);
    builder.push_swath(glm_pixels::FLAT, 64, 32, 1'b1, LINE_BEATS);
    builder.push_command(glm_stream_builder::COMMAND_FLOOR, boundary[0]);
    builder.push_swath(glm_pixels::PIVOT, 65, 32, 1'b1, LINE_BEATS);
    builder.push_command(glm_stream_builder::COMMAND_FLOOR, boundary[1]);
    builder.push_swath(glm_pixels::PIVOT, 66, 32, 1'b1, LINE_BEATS);
    wait_quiet(20000);
    check_counters("flat");
    check_interrupts("flat", 4'hF);
    flat_expected = 0;
    foreach (builder.model.rows[r]) begin
      for (int c = 0; c < WINDOWS; c++) begin
        flat_expected += int'(builder.model.rows[r].window[c].flat);
      end
    end
    $display("flat: %0d of %0d windows flat", flat_expected, WINDOWS * builder.model.rows.size());
    if (window_check.rows_complete() != 6) begin
      fail("not every window row of the flat run was delivered");
    end
    for (int c = 0; c < WINDOWS; c++) begin
      if (!builder.model.rows[1].window[c].flat) begin
        fail($sformatf("the model finds window %0d not flat under an infinite floor", c));
      end
    end
    if (boundary_window[0] < 0 || boundary_window[1] < 0 || !builder.model.rows[4].window[boundary_window[0]].flat ||
        builder.model.rows[5].window[boundary_window[1]].flat) begin
      fail("the floors next to a pivot did not give the intended flat and not-flat windows");
    end
  endtask

  task automatic run_extremes();
    configure(1'b1, FP_ONE, 4'hF);
    ready_period = 4;
    builder.push_swath(glm_pixels::EXTREME, 111, 48, 1'b1, LINE_BEATS);
    builder.push_swath(glm_pixels::WALSH, 112, 48, 1'b1, LINE_BEATS);
    builder.push_swath(glm_pixels::CANCEL, 113, 32, 1'b1, LINE_BEATS);
    wait_quiet(20000);
    check_counters("extremes");
    check_interrupts("extremes", 4'hF);
    if (window_check.rows_complete() != 5) begin
      fail("not every window row of full-scale pixels was delivered");
    end
  endtask

  task automatic run_random_ready();
    configure(1'b1, FP_ONE, 4'hF);
    ready_random = 1'b1;
    builder.push_swath(glm_pixels::CORRELATED, 101, 48, 1'b1, LINE_BEATS);
    wait_quiet(20000);

    // then coef_ready held high, so that the solver runs at its own pace and
    // the windows of a context meet on its units
    ready_random = 1'b0;
    ready_period = 1;
    builder.push_swath(glm_pixels::WALSH, 102, 48, 1'b1, LINE_BEATS);
    builder.push_swath(glm_pixels::PIVOT, 103, 32, 1'b1, LINE_BEATS);
    wait_quiet(20000);
    check_counters("random_ready");
    check_interrupts("random_ready", 4'hF);
    if (window_check.rows_complete() != 5) begin
      fail("a comparator within the burst contract lost windows");
    end
  endtask

  task automatic run_gaps();
    configure(1'b1, FP_ONE, 4'hF);
    ready_period = 4;
    // 526 and 527 cycles a line, half the gap inside the line
    builder.push_swath(glm_pixels::CORRELATED, 71, 32, 1'b0, 526);
    // then scattered gaps inside the lines
    builder.gap_percent = 3;
    for (int y = 32; y < 48; y++) begin
      builder.push_line(glm_pixels::CORRELATED, 71, y, LINE_BEATS, 1'b0, y == 47, -1, -1, 0);
    end
    builder.gap_percent = 0;
    wait_quiet(20000);
    check_counters("gaps");
    check_interrupts("gaps", 4'hF);
    if (window_check.rows_complete() != 2) begin
      fail("a window row with slower lines was not delivered whole");
    end
  endtask

  task automatic run_regs();
    logic [31:0] data;
    logic error;
    logic [11:0] unlisted [5];
    unlisted = '{12'h018, 12'h01C, 12'h038, 12'h100, 12'hFFC};

    // reset values and identifier
    expect_register(ADDRESS_ID, 32'hFFFF_FFFF, 32'h474C_4D01, "ID");
    expect_register(ADDRESS_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL reset");
    expect_register(ADDRESS_FLOOR, 32'hFFFF_FFFF, 32'h3F80_0000, "PIVOT_FLOOR reset");
    expect_register(ADDRESS_IRQ_ENABLE, 32'hF, 32'h0, "IRQ_ENABLE reset");
    expect_register(ADDRESS_IRQ_STATUS, 32'hF, 32'h0, "IRQ_STATUS reset");
    expect_register(ADDRESS_STATUS, 32'h3, 32'h0, "STATUS reset");
    for (int a = 12'h20; a <= 12'h34; a += 4) begin
      expect_register(12'(a), 32'hFFFF_FFFF, 32'h0, "counter reset");
    end

    // read and write
    ahb_write(ADDRESS_CTRL, 32'hFFFF_FFFF);
    expect_register(ADDRESS_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL other bits");
    ahb_write(ADDRESS_FLOOR, 32'hA5C3_0F96);
    expect_register(ADDRESS_FLOOR, 32'hFFFF_FFFF, 32'hA5C3_0F96, "PIVOT_FLOOR");
    ahb_write(ADDRESS_FLOOR, 32'h5A3C_F069);
    expect_register(ADDRESS_FLOOR, 32'hFFFF_FFFF, 32'h5A3C_F069, "PIVOT_FLOOR");
    ahb_write(ADDRESS_IRQ_ENABLE, 32'h5);
    expect_register(ADDRESS_IRQ_ENABLE, 32'hF, 32'h5, "IRQ_ENABLE");
    ahb_write(ADDRESS_IRQ_ENABLE, 32'hA);
    expect_register(ADDRESS_IRQ_ENABLE, 32'hF, 32'hA, "IRQ_ENABLE");

    // read-only and unlisted addresses
    ahb_write(ADDRESS_ID, 32'h0);
    expect_register(ADDRESS_ID, 32'hFFFF_FFFF, 32'h474C_4D01, "ID after write");
    ahb_write(ADDRESS_SWATHS, 32'hFFFF);
    ahb_write(ADDRESS_STATUS, 32'hFFFF);
    expect_register(ADDRESS_SWATHS, 32'hFFFF_FFFF, 32'h0, "SWATHS after write");
    foreach (unlisted[i]) begin
      ahb_write(unlisted[i], 32'hFFFF_FFFF);
      expect_register(unlisted[i], 32'hFFFF_FFFF, 32'h0, "unlisted address");
    end
    expect_register(ADDRESS_FLOOR, 32'hFFFF_FFFF, 32'h5A3C_F069, "PIVOT_FLOOR after unlisted writes");

    // haddr[1:0] is ignored
    ahb_write(ADDRESS_FLOOR | 12'h3, 32'h1234_5678);
    expect_register(ADDRESS_FLOOR | 12'h1, 32'hFFFF_FFFF, 32'h1234_5678, "PIVOT_FLOOR at offset 1");

    // other sizes give a two-cycle ERROR and no effect
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb_transfer(1'b1, ADDRESS_FLOOR, 32'hDEAD_0000 | 32'(size), 3'(size), data, error);
      if (!error) begin
        fail($sformatf("write with hsize %0d gave OKAY", size));
      end
      ahb_transfer(1'b0, ADDRESS_FLOOR, 32'h0, 3'(size), data, error);
      if (!error) begin
        fail($sformatf("read with hsize %0d gave OKAY", size));
      end
    end
    expect_register(ADDRESS_FLOOR, 32'hFFFF_FFFF, 32'h1234_5678, "PIVOT_FLOOR after ERROR writes");

    // a read in the transfer right after a write returns the written value
    regs_write_then_read(ADDRESS_FLOOR, 32'h4170_0000);
    regs_write_then_read(ADDRESS_IRQ_ENABLE, 32'h0000_0003);
    regs_write_then_read(ADDRESS_CTRL, 32'h0000_0000);

    // IDLE and BUSY transfers, hsel low and hready low take no effect
    regs_no_effect_transfers();

    // CONFIG_PENDING after a write, clear within 100 ns
    ahb_write(ADDRESS_FLOOR, 32'h4000_0000);
    expect_register(ADDRESS_STATUS, 32'h2, 32'h2, "STATUS.CONFIG_PENDING after a write");
    wait_ns(150.0);
    expect_register(ADDRESS_STATUS, 32'h2, 32'h0, "STATUS.CONFIG_PENDING 150 ns after a write");

    // marker errors set IRQ_STATUS.MARKER_ERROR within 200 ns, W1C and irq
    ahb_write(ADDRESS_IRQ_ENABLE, 32'h4);
    builder.push_stray(2, 1'b0);
    drain_stream();
    wait_ns(200.0);
    expect_register(ADDRESS_IRQ_STATUS, 32'hF, 32'h4, "IRQ_STATUS after a marker error");
    expect_register(ADDRESS_MARKER_ERRORS, 32'hFFFF, 32'h1, "MARKER_ERRORS");
    if (irq !== 1'b1) fail("irq low with MARKER_ERROR set and enabled");
    ahb_write(ADDRESS_IRQ_ENABLE, 32'h0);
    repeat (2) @(negedge hclk);
    if (irq !== 1'b0) fail("irq high two cycles after IRQ_ENABLE was cleared");
    ahb_write(ADDRESS_IRQ_ENABLE, 32'h4);
    repeat (2) @(negedge hclk);
    if (irq !== 1'b1) fail("irq low two cycles after IRQ_ENABLE was set");
    ahb_write(ADDRESS_IRQ_STATUS, 32'hB);
    expect_register(ADDRESS_IRQ_STATUS, 32'hF, 32'h4, "IRQ_STATUS after writing 0 to its bit");
    ahb_write(ADDRESS_IRQ_STATUS, 32'h4);
    repeat (2) @(negedge hclk);
    if (irq !== 1'b0) fail("irq high two cycles after IRQ_STATUS was cleared");
    expect_register(ADDRESS_IRQ_STATUS, 32'hF, 32'h0, "IRQ_STATUS after W1C");

    // a line with no swath: LINE_DISCARD, and one more stray beat counts again
    ahb_write(ADDRESS_IRQ_ENABLE, 32'h8);
    builder.push_line(glm_pixels::RANDOM, 81, 0, LINE_BEATS, 1'b0, 1'b0, -1, -1, 0);
    builder.push_stray(1, 1'b0);
    drain_stream();
    wait_ns(200.0);
    expect_register(ADDRESS_IRQ_STATUS, 32'hF, 32'hC, "IRQ_STATUS after a discarded line");
    if (irq !== 1'b1) fail("irq low with LINE_DISCARD set and enabled");

    // a short enabled swath: SWATH_DONE
    configure(1'b1, FP_ONE, 4'h1);
    builder.push_swath(glm_pixels::RANDOM, 82, 16, 1'b1, LINE_BEATS);
    wait_quiet(4000);
    check_counters("regs");
    expect_register(ADDRESS_IRQ_STATUS, 32'h1, 32'h1, "IRQ_STATUS.SWATH_DONE");

    // hresetn alone: registers reset, pix_clk side and counters kept, no
    // IRQ_STATUS bit from the first copy, and a transfer in the first cycle
    regs_hreset_first_cycle();
    expect_register(ADDRESS_FLOOR, 32'hFFFF_FFFF, 32'h3F80_0000, "PIVOT_FLOOR after hresetn");
    expect_register(ADDRESS_IRQ_ENABLE, 32'hF, 32'h0, "IRQ_ENABLE after hresetn");
    wait_ns(300.0);
    expect_register(ADDRESS_IRQ_STATUS, 32'hF, 32'h0, "IRQ_STATUS after hresetn");
    check_counters("regs after hresetn");

    // either reset at many phases of the continuous copies, after which both
    // crossings must work again
    for (int i = 0; i < 8; i++) begin
      wait_ns(real'(i) * 3.7);
      if (i % 2 == 0) begin
        regs_hreset_first_cycle(1 + i / 2);
        ahb_write(ADDRESS_FLOOR, 32'h4000_0000 + 32'(i));
        wait_ns(200.0);
        expect_register(ADDRESS_STATUS, 32'h2, 32'h0, $sformatf("CONFIG_PENDING after hresetn number %0d", i / 2));
        check_counters($sformatf("counters after hresetn number %0d", i / 2));
      end else begin
        builder.push_pix_reset(2 + i);
        builder.push_idle(int'(300.0 / pix_period_ns));
        drain_stream();
        expect_register(ADDRESS_STATUS, 32'h2, 32'h0, $sformatf("CONFIG_PENDING after pix_rst_n number %0d", i / 2));
        check_counters($sformatf("counters after pix_rst_n number %0d", i / 2));
      end
    end

    // short pix_clk resets right behind a counter event and a configuration
    // write, so that both copies are in flight, at phases across an hclk cycle
    for (int i = 0; i < 10; i++) begin
      builder.push_stray(1, 1'b1);
      builder.push_idle(i % 5);
      builder.push_pix_reset(4 + i % 3);
      fork
        ahb_write(ADDRESS_FLOOR, 32'h4100_0000 + 32'(i));
      join_none
      builder.push_idle(int'(300.0 / pix_period_ns));
      drain_stream();
      expect_register(ADDRESS_STATUS, 32'h2, 32'h0, $sformatf("CONFIG_PENDING after short pix_rst_n number %0d", i));
      check_counters($sformatf("counters after short pix_rst_n number %0d", i));
      expect_register(ADDRESS_FLOOR, 32'hFFFF_FFFF, 32'h4100_0000 + 32'(i), "PIVOT_FLOOR after short pix_rst_n");
    end

    configure(1'b1, FP_ONE, 4'h1);
    builder.push_swath(glm_pixels::RANDOM, 83, 16, 1'b1, LINE_BEATS);
    wait_quiet(4000);
    check_counters("swath after the resets");
    expect_register(ADDRESS_IRQ_STATUS, 32'h1, 32'h1, "IRQ_STATUS.SWATH_DONE after the resets");
  endtask

  task automatic regs_write_then_read(logic [11:0] address, logic [31:0] value);
    ahb_acquire();
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = HTRANS_NONSEQ;
    hwrite = 1'b1;
    hsize = 3'd2;
    @(negedge hclk);
    hwdata = value;
    hwrite = 1'b0;
    #(HCLK_PERIOD_NS / 4.0);
    if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("write with a read behind it was not zero-wait OKAY");
    @(negedge hclk);
    ahb_idle_bus();
    #(HCLK_PERIOD_NS / 4.0);
    if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("read behind a write was not zero-wait OKAY");
    if (hrdata !== value) fail($sformatf("read right after a write of %h to %h returned %h", value, address, hrdata));
    ahb_lock = 1'b0;
  endtask

  task automatic regs_no_effect_transfers();
    ahb_write(ADDRESS_FLOOR, 32'h3F80_0000);
    ahb_acquire();
    // IDLE and BUSY with hsel high, a write with hsel low, a write with hready low
    for (int kind = 0; kind < 4; kind++) begin
      @(negedge hclk);
      hsel = (kind != 2);
      haddr = ADDRESS_FLOOR;
      htrans = (kind == 0) ? HTRANS_IDLE : ((kind == 1) ? HTRANS_BUSY : HTRANS_NONSEQ);
      hwrite = 1'b1;
      hsize = 3'd2;
      hready_hold = (kind == 3);
      @(negedge hclk);
      ahb_idle_bus();
      hready_hold = 1'b0;
      hwdata = 32'hBAD0_0000 | 32'(kind);
      #(HCLK_PERIOD_NS / 4.0);
      if (hreadyout !== 1'b1 || hresp !== 1'b0) fail($sformatf("transfer kind %0d was not zero-wait OKAY", kind));
    end
    @(negedge hclk);
    ahb_lock = 1'b0;
    expect_register(ADDRESS_FLOOR, 32'hFFFF_FFFF, 32'h3F80_0000,
                    "PIVOT_FLOOR after IDLE, BUSY and unselected transfers");
  endtask

  // hresetn low for some cycles, then a write in the first cycle after it rises
  task automatic regs_hreset_first_cycle(int low_cycles = 4);
    ahb_acquire();
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (low_cycles) begin
      @(negedge hclk);
      if (hreadyout !== 1'b1 || hresp !== 1'b0 || irq !== 1'b0) begin
        fail($sformatf("hreadyout %b, hresp %b and irq %b during hresetn", hreadyout, hresp, irq));
      end
    end
    hresetn = 1'b1;
    hsel = 1'b1;
    haddr = ADDRESS_CTRL;
    htrans = HTRANS_NONSEQ;
    hwrite = 1'b1;
    hsize = 3'd2;
    @(negedge hclk);
    ahb_idle_bus();
    hwdata = 32'h1;
    #(HCLK_PERIOD_NS / 4.0);
    if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("write in the first cycle after hresetn was not zero-wait OKAY");
    ahb_lock = 1'b0;
    expect_register(ADDRESS_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL written in the first cycle after hresetn");
  endtask

  // pix_rst_n and hresetn, each alone in mid-traffic
  task automatic run_resets();
    logic [31:0] floor_mid;
    logic [31:0] held [2];
    logic [31:0] swaths;
    int base;

    floor_mid = glm_stream_builder::median_pivot(glm_pixels::PIVOT, 91, 32);
    configure(1'b1, floor_mid, 4'hF);
    ready_period = 4;

    // pix_rst_n for 400 ns in the first burst, at line 31 beat 300
    builder.push_swath(glm_pixels::PIVOT, 91, 31, 1'b0, LINE_BEATS);
    builder.push_line(glm_pixels::PIVOT, 91, 31, 300, 1'b0, 1'b0, -1, -1, 0);
    builder.push_pix_reset(int'(400.0 / pix_period_ns));
    builder.push_idle(int'(300.0 / pix_period_ns));
    while (pix_rst_n !== 1'b0) begin
      @(negedge pix_clk);
    end
    if (window_check.windows_checked == 0) begin
      fail("no window came out before pix_rst_n");
    end
    // the AHB port works during the pix_clk reset, and once the copy in
    // flight has landed the counters hold
    wait_ns(200.0);
    ahb_read(ADDRESS_WINDOWS_DONE, held[0]);
    wait_ns(100.0);
    ahb_read(ADDRESS_WINDOWS_DONE, held[1]);
    if (pix_rst_n !== 1'b0 || held[0] !== held[1] || held[0] == 0) begin
      fail($sformatf("WINDOWS_DONE reads %h and %h during the pix_clk reset", held[0], held[1]));
    end
    drain_stream();
    check_counters("after pix_rst_n");

    // swath starts at the first four edges after pix_rst_n rises. The first
    // three are ignored. The configuration copy has not arrived by then, so a
    // swath taken at the fourth is ignored, unless the copy came within four
    // cycles.
    for (int edge_number = 1; edge_number <= 4; edge_number++) begin
      builder.push_pix_reset(8);
      builder.push_idle(edge_number - 1);
      builder.model_enable = 1'b0;
      builder.push_swath(glm_pixels::RANDOM, 92, 2, 1'b1, LINE_BEATS);
      builder.model_enable = 1'b1;
      drain_stream();
      wait_ns(300.0);
      if (edge_number < 4) begin
        check_counters($sformatf("swath start at edge %0d", edge_number));
      end else begin
        expect_register(ADDRESS_MARKER_ERRORS, 32'hFFFF, 32'(builder.model.marker_errors),
                        "swath start at edge 4 MARKER_ERRORS");
        expect_register(ADDRESS_LINES_DISCARDED, 32'hFFFF, 32'(builder.model.lines_discarded),
                        "swath start at edge 4 LINES_DISCARDED");
        ahb_read(ADDRESS_SWATHS, swaths);
        $display("swath start at edge 4: SWATHS %0d (0 when the swath was ignored)", swaths[15:0]);
        if (swaths[15:0] > 1) begin
          fail($sformatf("swath start at edge 4: SWATHS %0d", swaths[15:0]));
        end
      end
    end

    // hresetn alone in the middle of a swath, which keeps its floor
    builder.push_pix_reset(8);
    builder.push_idle(int'(300.0 / pix_period_ns));
    drain_stream();
    base = line_starts;
    builder.push_swath(glm_pixels::PIVOT, 93, 32, 1'b1, LINE_BEATS);
    wait_lines(base + 20);
    regs_hreset_first_cycle();
    expect_register(ADDRESS_FLOOR, 32'hFFFF_FFFF, 32'h3F80_0000, "PIVOT_FLOOR after hresetn");
    wait_ns(300.0);
    expect_register(ADDRESS_IRQ_STATUS, 32'hF, 32'h0, "IRQ_STATUS after hresetn");
    // the next swath takes the reset floor
    builder.model_floor = FP_ONE;
    builder.push_swath(glm_pixels::PIVOT, 94, 32, 1'b1, LINE_BEATS);
    wait_quiet(20000);
    check_counters("after hresetn");
    if (window_check.rows_complete() != 2) begin
      fail("the swaths around hresetn were not delivered whole");
    end
  endtask

  // Main

  initial begin
    run_done = 1'b0;
    pix_cycle = 0;
    line_starts = 0;
    ready_period = 1;
    ready_low = 1'b0;
    ready_random = 1'b0;
    ready_gap = 0;
    monitor_reset = 1'b0;
    reset_low_edges = 0;
    ahb_lock = 1'b0;
    ahb_issued = 0;
    ahb_completed = 0;
    hready_hold = 1'b0;
    pix_rst_n = 1'b0;
    hresetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ahb_idle_bus();
    hwdata = '0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", pix_period_ns)) begin
      pix_period_ns = 1.0;
    end
    glm_bench_log::test_name = test_name;

    reset_all();
    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "resets": run_resets();
      "slow_consumer": run_slow_consumer();
      "ready_low": run_ready_low();
      "back_to_back": run_back_to_back();
      "markers": run_markers();
      "flat": run_flat();
      "regs": run_regs();
      "gaps": run_gaps();
      "random_ready": run_random_ready();
      "extremes": run_extremes();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
