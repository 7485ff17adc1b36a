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
  static const int FLOOR_STEPS = 7;
  static const int FLOOR_STEPS_COMPLEMENT = 8;

  // Gain of a channel whose pivot lies far above the stepped one
  static const int FAR_GAIN = 255;

  // The stepped channel of FLOOR_STEPS and FLOOR_STEPS_COMPLEMENT has gains on two patterns, so that its pivot is
  // 2^20 (gain^2 + second_gain^2) plus 2,048 for each nudged pixel pair, and its floor sits at floor_pairs nudged
  // pairs. The two floors (0x508BCB01 and 0x50F434FE) have complementary mantissas, so that a floor bit stuck at
  // either value on its way to the compare turns a window in one of the two swaths.
  static function void step_setup(int pattern, output int gain, output int second_gain, output int floor_pairs);
    gain = 127;
    second_gain = (pattern == FLOOR_STEPS) ? 42 : 123;
    floor_pairs = (pattern == FLOOR_STEPS) ? 257 : 254;
  endfunction

  static function longint stepped_pivot(int pattern, int pairs);
    int gain;
    int second_gain;
    int floor_pairs;
    step_setup(pattern, gain, second_gain, floor_pairs);
    return (longint'(gain * gain + second_gain * second_gain) << 20) + longint'(pairs) * 2048;
  endfunction

  static function logic [31:0] stepped_floor(int pattern);
    int gain;
    int second_gain;
    int floor_pairs;
    step_setup(pattern, gain, second_gain, floor_pairs);
    return fp_from_integer(stepped_pivot(pattern, floor_pairs), 0);
  endfunction

  // Case of a pair of block columns in the stepped patterns: the reference channel whose pivot is stepped and its
  // number of steps, or channel -1 for a filler. Cases sit on the odd pairs 1 to 17, so each has a window of its
  // own (window 2 * pair) with fillers on both sides.
  static function void floor_case(int pair, output int channel, output int steps);
    channel = -1;
    steps = 0;
    if (pair % 2 == 1 && pair < 18) begin
      channel = (pair / 2) / 3;
      steps = (pair / 2) % 3;
    end
  endfunction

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
    int steps;
    int second_gain;
    int floor_pairs;
    int sign_q;
    int pair_x;
    int pair_index;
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
      FLOOR_STEPS, FLOOR_STEPS_COMPLEMENT: begin
        // Ri = 512 + 255*si with s0, s1, s2 = +-1 by bit 0 of x, bit 1 of x and bit 0 of the line. The stepped
        // channel takes gain*si + second_gain*q instead, with q = +-1 by bit 3 of x. The patterns are orthogonal
        // over a pair of block columns, so the reference covariances are exactly zero and d1, d2 and d3 are C11,
        // C22 and C33. A nudged pixel pair (+1 at x, -1 at x + 4, where bit 2 of x is clear) adds exactly 2,048,
        // one FP32 step at that size, to the stepped pivot and leaves the covariances at zero. There are 16 pairs
        // a line, taken in order from line 0.
        floor_case(x / 32, group, steps);
        step_setup(pattern, gain, second_gain, floor_pairs);
        sign_a = (x % 2 == 0) ? 1 : -1;
        sign_b = ((x / 2) % 2 == 0) ? 1 : -1;
        sign_c = (line % 2 == 0) ? 1 : -1;
        sign_q = ((x / 8) % 2 == 0) ? 1 : -1;
        v[0] = 512 + FAR_GAIN * sign_a;
        v[1] = 512 + FAR_GAIN * sign_b;
        v[2] = 512 + FAR_GAIN * sign_c;
        if (group >= 0) begin
          v[group] = 512 + gain * ((group == 0) ? sign_a : ((group == 1) ? sign_b : sign_c)) + second_gain * sign_q;
          pair_x = (x % 32) - (((x / 4) % 2 == 0) ? 0 : 4);
          pair_index = 16 * line + 4 * (pair_x / 8) + pair_x % 4;
          if (pair_index < floor_pairs - 1 + steps) begin
            v[group] += ((x / 4) % 2 == 0) ? 1 : -1;
          end
        end
        for (int k = 0; k < 3; k++) begin
          v[3 + k] = 300 + (v[k] + v[(k + 1) % 3]) / 4 + int'(h[3 + k] % 8);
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

  // hclk rising edge, counted from the first with hresetn high, that loads the first counter copy (Sardana-GLM
  // interface, Registers)
  localparam int FIRST_COPY_EDGE = 9;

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

  // Solver context clocks
  // A context with no window must see no edge on its gated clock. The clocks are reached by hierarchical reference
  // into the RTL, so only runs compiled with GLM_WATCH_GATED_CLOCKS check them (make bench-x, and the RTL run of
  // make acceptance). Sign-off's bench, coverage, mutant and gate-level runs leave it undefined and do not see
  // this check.
  localparam int CONTEXTS = 3;
  logic clocks_quiet;
  int quiet_edges [CONTEXTS];

`ifdef GLM_WATCH_GATED_CLOCKS
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context_clock
    always @(posedge dut.u_solver.g_context[c].u_context.gated_clk) begin
      if (clocks_quiet) begin
        quiet_edges[c]++;
      end
    end
  end
`endif

  task automatic quiet_clocks_begin();
    foreach (quiet_edges[c]) begin
      quiet_edges[c] = 0;
    end
    clocks_quiet = 1'b1;
  endtask

  task automatic quiet_clocks_end(string label, int cycles);
    clocks_quiet = 1'b0;
`ifdef GLM_WATCH_GATED_CLOCKS
    $display("%s: solver context clocks watched for %0d idle cycles, edges %0d %0d %0d", label, cycles,
             quiet_edges[0], quiet_edges[1], quiet_edges[2]);
    foreach (quiet_edges[c]) begin
      if (quiet_edges[c] != 0) begin
        fail($sformatf("%s: context %0d clock had %0d edges while the context was idle", label, c, quiet_edges[c]));
      end
    end
`else
    $display("NOTE %s: solver context clocks not watched in this build", label);
`endif
  endtask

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
  int last_beats;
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
          if (coef_last === 1'b1) begin
            last_beats++;
          end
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
  task automatic check_interrupts(string label, logic [4:0] enable);
    logic [4:0] expected;
    expected = {window_check.flat_delivered != 0, builder.model.lines_discarded != 0, builder.model.marker_errors != 0,
                window_check.dropped() != 0, builder.model.swaths != 0};
    expect_register(ADDRESS_IRQ_STATUS, 32'h1F, 32'(expected), {label, " IRQ_STATUS"});
    @(negedge hclk);
    if (irq !== |(expected & enable)) begin
      fail($sformatf("%s: irq %b with IRQ_STATUS %b and IRQ_ENABLE %b", label, irq, expected, enable));
    end

    // each enable bit alone
    for (int i = 0; i <= 5; i++) begin
      ahb_write(ADDRESS_IRQ_ENABLE, (i < 5) ? (32'd1 << i) : 32'd0);
      repeat (3) @(negedge hclk);
      if (irq !== ((i < 5) ? expected[i] : 1'b0)) begin
        fail($sformatf("%s: irq %b with IRQ_STATUS %b and IRQ_ENABLE bit %0d alone", label, irq, expected, i));
      end
    end
    ahb_write(ADDRESS_IRQ_ENABLE, {27'd0, enable});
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
    fork
      quiet_between_bursts();
    join_none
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

  // From the last beat of each window row but the last to the start of line 15 of the block row after next, which
  // starts the next burst, no context holds a window.
  task automatic quiet_between_bursts();
    longint start;
    for (int row = 0; row < 2; row++) begin
      while (last_beats <= row) begin
        @(negedge pix_clk);
      end
      wait_pix_cycles(16);
      start = pix_cycle;
      quiet_clocks_begin();
      wait_lines(16 * (row + 2) + 16);
      quiet_clocks_end($sformatf("between bursts %0d and %0d", row, row + 1), int'(pix_cycle - start));
    end
  endtask

  task automatic run_idle();
    configure(1'b1, FP_ONE, 4'hF);
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    quiet_clocks_begin();
    wait_pix_cycles(4000);
    quiet_clocks_end("idle", 4000);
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
    logic [31:0] stepped_floor [2];
    int stepped_pattern [2];
    logic [31:0] expected;
    window_result_t result;
    int channel;
    int steps;
    int gain;
    int second_gain;
    int floor_pairs;
    int flat_expected;
    floor_mid = glm_stream_builder::median_pivot(glm_pixels::FLAT, 61, 32);
    stepped_pattern = '{glm_pixels::FLOOR_STEPS, glm_pixels::FLOOR_STEPS_COMPLEMENT};
    foreach (stepped_pattern[i]) begin
      stepped_floor[i] = glm_pixels::stepped_floor(stepped_pattern[i]);
    end
    $display("floor %h, then %h and %h for the stepped pivots", floor_mid, stepped_floor[0], stepped_floor[1]);
    configure(1'b1, floor_mid, 4'hF);
    ready_period = 4;
    builder.push_swath(glm_pixels::FLAT, 61, 32, 1'b1, LINE_BEATS);
    builder.push_command(glm_stream_builder::COMMAND_FLOOR, 32'h7F80_0000);
    builder.push_swath(glm_pixels::FLAT, 62, 32, 1'b1, LINE_BEATS);
    builder.push_command(glm_stream_builder::COMMAND_FLOOR, 32'h7FC0_0001);
    builder.push_swath(glm_pixels::FLAT, 63, 32, 1'b1, LINE_BEATS);
    builder.push_command(glm_stream_builder::COMMAND_FLOOR, 32'hBF80_0000);
    builder.push_swath(glm_pixels::FLAT, 64, 32, 1'b1, LINE_BEATS);
    foreach (stepped_pattern[i]) begin
      builder.push_command(glm_stream_builder::COMMAND_FLOOR, stepped_floor[i]);
      builder.push_swath(stepped_pattern[i], 65 + i, 32, 1'b1, LINE_BEATS);
    end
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

    // Each of d1, d2 and d3 one step below, at and one step above each stepped floor
    foreach (stepped_pattern[i]) begin
      glm_pixels::step_setup(stepped_pattern[i], gain, second_gain, floor_pairs);
      for (int pair = 0; pair < 32; pair++) begin
        glm_pixels::floor_case(pair, channel, steps);
        if (channel < 0) begin
          continue;
        end
        result = builder.model.rows[4 + i].window[2 * pair];
        expected = fp_from_integer(glm_pixels::stepped_pivot(stepped_pattern[i], floor_pairs - 1 + steps), 0);
        $display("floor step: floor %h, window %0d, d%0d %h %s the floor, flat %b", stepped_floor[i], 2 * pair,
                 channel + 1, result.pivot[channel],
                 (steps == 0) ? "one step below" : ((steps == 1) ? "at" : "one step above"), result.flat);
        if (result.pivot[channel] !== expected || result.flat !== (steps == 0)) begin
          fail($sformatf("floor %h, window %0d: the model gives d%0d %h and flat %b, expected %h and flat %b",
                         stepped_floor[i], 2 * pair, channel + 1, result.pivot[channel], result.flat, expected,
                         steps == 0));
        end
        for (int p = 0; p < 3; p++) begin
          if (p != channel && result.pivot[p][30:0] <= stepped_floor[i][30:0]) begin
            fail($sformatf("floor %h, window %0d: d%0d %h is not above the floor", stepped_floor[i], 2 * pair,
                           p + 1, result.pivot[p]));
          end
        end
      end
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
    expect_register(ADDRESS_ID, 32'hFFFF_FFFF, 32'h474C_4D02, "ID");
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
    expect_register(ADDRESS_ID, 32'hFFFF_FFFF, 32'h474C_4D02, "ID after write");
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

    // the first counter copy after hresetn, read in every hclk cycle, at both phases of pix_clk against hclk
    for (int low_cycles = 1; low_cycles <= 4; low_cycles++) begin
      regs_first_copy(low_cycles);
    end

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

  // hresetn low for some cycles, then a read of SWATHS in every cycle, which returns 0 until the first counter
  // copy has been loaded and the count after it
  task automatic regs_first_copy(int low_cycles);
    logic [15:0] expected;
    int copy_edge;
    expected = 16'(builder.model.swaths);
    if (expected == 0) begin
      fail("no swath was counted before the first-copy check");
    end
    ahb_acquire();
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (low_cycles) begin
      @(negedge hclk);
    end
    hresetn = 1'b1;
    hsel = 1'b1;
    haddr = ADDRESS_SWATHS;
    htrans = HTRANS_NONSEQ;
    hwrite = 1'b0;
    hsize = 3'd2;
    copy_edge = -1;
    // data phase of the read taken at hclk edge number edge_number, the first with hresetn high being 1
    for (int edge_number = 1; edge_number <= 2 * FIRST_COPY_EDGE; edge_number++) begin
      @(negedge hclk);
      #(HCLK_PERIOD_NS / 4.0);
      if (copy_edge < 0 && hrdata === {16'd0, expected}) begin
        copy_edge = edge_number;
      end else if (copy_edge < 0 && hrdata !== 32'd0) begin
        fail($sformatf("SWATHS reads %h after hclk edge %0d of hresetn high", hrdata, edge_number));
      end
    end
    ahb_idle_bus();
    ahb_lock = 1'b0;
    $display("first counter copy after hresetn low for %0d cycles: loaded at hclk edge %0d", low_cycles, copy_edge);
    if (copy_edge != FIRST_COPY_EDGE) begin
      fail($sformatf("first counter copy after hresetn at hclk edge %0d, edge %0d expected", copy_edge,
                     FIRST_COPY_EDGE));
    end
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

  // IRQ_STATUS bit 4 FLAT and IRQ_ENABLE bit 4, from release 1.2
  task automatic run_flat_irq();
    logic [4:0] expected;
    logic [15:0] held;
    int flat_count;

    expect_register(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE reset");
    expect_register(ADDRESS_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS reset");
    ahb_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h3F, "IRQ_ENABLE other bits");

    // windows that are not flat set SWATH_DONE and leave FLAT
    configure(1'b1, FP_ONE, 4'h0);
    ready_period = 4;
    builder.push_swath(glm_pixels::RANDOM, 121, 32, 1'b1, LINE_BEATS);
    wait_quiet(20000);
    check_counters("flat_irq, no flat window");
    if (window_check.windows_delivered != WINDOWS || window_check.flat_delivered != 0) begin
      fail("the first swath did not give 63 windows that are not flat");
    end
    // configure wrote CTRL and PIVOT_FLOOR, which set CONFIG_DONE
    expect_register(ADDRESS_IRQ_STATUS, 32'hFFFF_FFFF, 32'h21, "IRQ_STATUS after windows that are not flat");
    ahb_write(ADDRESS_IRQ_ENABLE, 32'h10);
    flat_irq_level(1'b0, "IRQ_ENABLE bit 4 alone with SWATH_DONE set");
    ahb_write(ADDRESS_IRQ_STATUS, 32'h3F);
    expect_register(ADDRESS_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS cleared");

    // Under an infinite floor every window is flat. Sets and clears meet in the first burst.
    builder.push_command(glm_stream_builder::COMMAND_FLOOR, 32'h7F80_0000);
    builder.push_swath(glm_pixels::RANDOM, 122, 48, 1'b1, LINE_BEATS);
    wait_windows(WINDOWS + 3);
    flat_set_and_clear(200);

    // FLAT alone, against each enable
    wait_windows(2 * WINDOWS);
    wait_ns(300.0);
    expect_register(ADDRESS_FLAT_WINDOWS, 32'hFFFF, 32'(window_check.flat_delivered), "FLAT_WINDOWS after a burst");
    // and the write of the infinite floor set CONFIG_DONE
    expect_register(ADDRESS_IRQ_STATUS, 32'hFFFF_FFFF, 32'h30, "IRQ_STATUS after a burst of flat windows");
    flat_irq_level(1'b1, "IRQ_ENABLE bit 4 with FLAT set");
    ahb_write(ADDRESS_IRQ_ENABLE, 32'h0F);
    flat_irq_level(1'b0, "IRQ_ENABLE bits 3:0 with FLAT alone set");
    ahb_write(ADDRESS_IRQ_ENABLE, 32'h10);
    flat_irq_level(1'b1, "IRQ_ENABLE bit 4 set again");

    // writing 0 leaves FLAT, writing 1 clears it
    ahb_write(ADDRESS_IRQ_STATUS, 32'hFFFF_FFEF);
    expect_register(ADDRESS_IRQ_STATUS, 32'hFFFF_FFFF, 32'h10, "IRQ_STATUS after writing 0 to FLAT");
    flat_irq_level(1'b1, "FLAT after writing 0 to it");
    ahb_write(ADDRESS_IRQ_STATUS, 32'h10);
    flat_irq_level(1'b0, "FLAT cleared");
    expect_register(ADDRESS_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after writing 1 to FLAT");

    // hresetn in the second burst, twice
    ahb_write(ADDRESS_IRQ_ENABLE, 32'h1F);
    wait_windows(2 * WINDOWS + 20);
    expect_register(ADDRESS_IRQ_STATUS, 32'h10, 32'h10, "FLAT in the second burst");
    flat_hreset_reads();
    flat_hreset_write();
    // windows taken from here on land in copies after the first
    wait_ns(50.0);
    flat_count = window_check.flat_delivered;
    builder.model_enable = 1'b0;
    builder.model_floor = FP_ONE;
    wait_quiet(20000);
    check_counters("flat_irq after hresetn");
    if (window_check.flat_delivered == flat_count) begin
      fail("no flat window was taken after hresetn");
    end
    expect_register(ADDRESS_IRQ_STATUS, 32'h10, 32'h10, "FLAT from the windows after hresetn");
    flat_irq_level(1'b1, "FLAT enabled by the write in the first cycle after hresetn");

    // pix_rst_n takes the counters to zero, which sets the bits of those that were not zero
    ahb_write(ADDRESS_IRQ_STATUS, 32'h3F);
    expect_register(ADDRESS_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS before pix_rst_n");
    expected = {window_check.flat_delivered != 0, builder.model.lines_discarded != 0, builder.model.marker_errors != 0,
                window_check.dropped() != 0, builder.model.swaths != 0};
    held = 16'(window_check.flat_delivered);
    builder.push_pix_reset(40);
    builder.push_idle(int'(400.0 / pix_period_ns));
    flat_pix_reset_reads(held);
    drain_stream();
    check_counters("flat_irq after pix_rst_n");
    expect_register(ADDRESS_IRQ_STATUS, 32'hFFFF_FFFF, 32'(expected), "IRQ_STATUS after pix_rst_n");
    flat_irq_level(1'b1, "FLAT set by pix_rst_n");
  endtask

  task automatic wait_windows(int count);
    while (window_check.windows_delivered < count) begin
      @(negedge pix_clk);
    end
  endtask

  task automatic flat_irq_level(logic level, string label);
    repeat (2) @(negedge hclk);
    if (irq !== level) begin
      fail($sformatf("%s: irq %b, expected %b", label, irq, level));
    end
  endtask

  // Writes of 1 to FLAT in every hclk cycle while flat windows are taken, with IRQ_ENABLE bit 4 alone. Each set
  // then meets a clear, so FLAT is high for one cycle and irq for the cycle after it.
  task automatic flat_set_and_clear(int writes);
    int pulses;
    int flat_first;
    int flat_last;
    pulses = 0;
    ahb_acquire();
    for (int i = 0; i <= writes + 2; i++) begin
      @(negedge hclk);
      if (i < writes) begin
        hsel = 1'b1;
        haddr = ADDRESS_IRQ_STATUS;
        htrans = HTRANS_NONSEQ;
        hwrite = 1'b1;
        hsize = 3'd2;
      end else begin
        ahb_idle_bus();
      end
      hwdata = 32'h10;
      // A flat window taken between these two points shows in IRQ_STATUS within 200 ns, at an edge that ends a write.
      if (i == 1) begin
        flat_first = window_check.flat_delivered;
      end
      if (i == writes - 90) begin
        flat_last = window_check.flat_delivered;
      end
      #(HCLK_PERIOD_NS / 4.0);
      if (i >= 1 && i <= writes && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        fail("a write to IRQ_STATUS was not zero-wait OKAY");
      end
      if (i >= 3 && irq === 1'b1) begin
        pulses++;
      end
    end
    ahb_lock = 1'b0;
    $display("flat_irq: %0d irq cycles in %0d writes of 1 to FLAT, %0d flat windows taken inside", pulses, writes,
             flat_last - flat_first);
    if (flat_last == flat_first) begin
      fail("no flat window was taken inside the writes to FLAT");
    end else if (pulses == 0) begin
      fail("FLAT set in cycles with a write of 1 to it never reached irq");
    end
  endtask

  // hresetn in mid-burst, then a read of IRQ_ENABLE in the first cycle and of IRQ_STATUS in each cycle up to the
  // edge that loads the first counter copy, which sets nothing
  task automatic flat_hreset_reads();
    ahb_acquire();
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (3) begin
      @(negedge hclk);
      if (hreadyout !== 1'b1 || hresp !== 1'b0 || irq !== 1'b0) begin
        fail($sformatf("hreadyout %b, hresp %b and irq %b during hresetn", hreadyout, hresp, irq));
      end
    end
    hresetn = 1'b1;
    hsel = 1'b1;
    haddr = ADDRESS_IRQ_ENABLE;
    htrans = HTRANS_NONSEQ;
    hwrite = 1'b0;
    hsize = 3'd2;
    // data phase of the read taken at hclk edge number edge_number, the first with hresetn high being 1
    for (int edge_number = 1; edge_number <= FIRST_COPY_EDGE + 1; edge_number++) begin
      @(negedge hclk);
      if (edge_number < FIRST_COPY_EDGE) begin
        haddr = ADDRESS_IRQ_STATUS;
      end else if (edge_number == FIRST_COPY_EDGE) begin
        haddr = ADDRESS_FLAT_WINDOWS;
      end else begin
        ahb_idle_bus();
      end
      #(HCLK_PERIOD_NS / 4.0);
      if (edge_number <= FIRST_COPY_EDGE && hrdata !== 32'h0) begin
        fail($sformatf("%s reads %h after hclk edge %0d of hresetn high",
                       (edge_number == 1) ? "IRQ_ENABLE" : "IRQ_STATUS", hrdata, edge_number));
      end
      if (edge_number > FIRST_COPY_EDGE && hrdata[15:0] === 16'h0) begin
        fail("FLAT_WINDOWS reads 0 after the first counter copy");
      end
      if (irq !== 1'b0) begin
        fail($sformatf("irq high after hclk edge %0d of hresetn high", edge_number));
      end
    end
    ahb_lock = 1'b0;
  endtask

  // hresetn, then a write of IRQ_ENABLE bit 4 in the first cycle and a read of it in the next transfer
  task automatic flat_hreset_write();
    ahb_acquire();
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (2) begin
      @(negedge hclk);
    end
    hresetn = 1'b1;
    hsel = 1'b1;
    haddr = ADDRESS_IRQ_ENABLE;
    htrans = HTRANS_NONSEQ;
    hwrite = 1'b1;
    hsize = 3'd2;
    @(negedge hclk);
    hwdata = 32'h10;
    hwrite = 1'b0;
    #(HCLK_PERIOD_NS / 4.0);
    if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("write in the first cycle after hresetn was not zero-wait OKAY");
    @(negedge hclk);
    ahb_idle_bus();
    #(HCLK_PERIOD_NS / 4.0);
    if (hrdata !== 32'h10) begin
      fail($sformatf("IRQ_ENABLE written in the first cycle after hresetn reads %h", hrdata));
    end
    ahb_lock = 1'b0;
  endtask

  // FLAT_WINDOWS and IRQ_STATUS read in turn, in every hclk cycle, from the start of a pix_clk reset until both
  // show the return to zero. Both change at the same edge, and neither before pix_rst_n rises.
  task automatic flat_pix_reset_reads(logic [15:0] held);
    logic [11:0] address;
    logic read_count;
    logic risen;
    logic first_cycle;
    logic count_zero;
    logic flat_set;
    int edges_after;
    int count_edge;
    int flat_edge;
    if (held == 0) begin
      fail("FLAT_WINDOWS is 0 before pix_rst_n");
    end
    ahb_acquire();
    while (pix_rst_n !== 1'b0) begin
      @(negedge hclk);
    end
    hsel = 1'b1;
    htrans = HTRANS_NONSEQ;
    hwrite = 1'b0;
    hsize = 3'd2;
    address = ADDRESS_FLAT_WINDOWS;
    haddr = address;
    risen = 1'b0;
    count_zero = 1'b0;
    flat_set = 1'b0;
    edges_after = 0;
    while (!(count_zero && flat_set) && edges_after <= 82) begin
      @(posedge hclk);
      first_cycle = !risen && pix_rst_n === 1'b1;
      risen = risen || pix_rst_n === 1'b1;
      edges_after += int'(risen);
      read_count = (address == ADDRESS_FLAT_WINDOWS);
      @(negedge hclk);
      address = read_count ? ADDRESS_IRQ_STATUS : ADDRESS_FLAT_WINDOWS;
      haddr = address;
      #(HCLK_PERIOD_NS / 4.0);
      if (read_count) begin
        if (hrdata === 32'h0) begin
          if (!risen || first_cycle) begin
            fail($sformatf("FLAT_WINDOWS reads 0 %s", risen ? "in the first cycle after pix_rst_n" :
                           "while pix_rst_n is low"));
          end
          if (!count_zero) begin
            count_edge = edges_after;
          end
          count_zero = 1'b1;
        end else if (hrdata === {16'h0, held}) begin
          if (count_zero || flat_set) begin
            fail($sformatf("FLAT_WINDOWS reads %h after FLAT_WINDOWS 0 or FLAT", hrdata));
          end
        end else begin
          fail($sformatf("FLAT_WINDOWS reads %h around pix_rst_n, %h or 0 expected", hrdata, held));
        end
      end else begin
        if (hrdata[4] === 1'b1) begin
          if (!risen || first_cycle) begin
            fail($sformatf("IRQ_STATUS reads %h %s", hrdata, risen ? "in the first cycle after pix_rst_n" :
                           "while pix_rst_n is low"));
          end
          if (!flat_set) begin
            flat_edge = edges_after;
          end
          flat_set = 1'b1;
        end else if (count_zero || flat_set) begin
          fail($sformatf("IRQ_STATUS reads %h after FLAT_WINDOWS 0 or FLAT", hrdata));
        end
      end
    end
    ahb_idle_bus();
    ahb_lock = 1'b0;
    if (count_zero && flat_set) begin
      $display("flat_irq: FLAT_WINDOWS read 0 at hclk edge %0d and FLAT at edge %0d after pix_rst_n rose",
               count_edge, flat_edge);
    end else begin
      fail("FLAT_WINDOWS 0 and FLAT not seen within 200 ns after pix_rst_n rose");
    end
  endtask

  // IRQ_STATUS bit 5 CONFIG_DONE and IRQ_ENABLE bit 5, from release 1.4
  //
  // These cases drive the bus themselves with one transfer in every hclk cycle. Reading STATUS in every cycle gives
  // the edge at which CONFIG_PENDING falls, and with IRQ_ENABLE bit 5 alone set, irq must rise exactly two edges
  // later. Where irq is off, STATUS and IRQ_STATUS are read in turn instead.

  typedef struct {
    logic        active;
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
    logic        bus_reset;
  } script_op_t;

  script_op_t script [$];
  logic [31:0] script_read [$];
  logic script_irq [$];
  logic script_pix_low [$];

  // A one-line swath pushed when a read first shows CONFIG_PENDING fall, with the ENABLE expected in force
  int fall_swath_seed = -1;
  int fall_swath_after = -1;
  logic fall_swath_enable;

  function automatic void script_add(logic write, logic [11:0] address, logic [31:0] data, int count = 1);
    repeat (count) begin
      script.push_back('{1'b1, write, address, data, 1'b0});
    end
  endfunction

  function automatic void script_reads(logic [11:0] address, int count);
    script_add(1'b0, address, 32'h0, count);
  endfunction

  function automatic void script_reads_in_turn(int pairs);
    repeat (pairs) begin
      script_add(1'b0, ADDRESS_STATUS, 32'h0);
      script_add(1'b0, ADDRESS_IRQ_STATUS, 32'h0);
    end
  endfunction

  function automatic void script_bus_reset(int edges);
    repeat (edges) begin
      script.push_back('{1'b0, 1'b0, 12'h0, 32'h0, 1'b1});
    end
  endfunction

  function automatic bit reads(int index, logic [11:0] address);
    return index >= 0 && index < script.size() && script[index].active && !script[index].write &&
           script[index].address == address;
  endfunction

  // One transfer a cycle. script_read[i] is hrdata in the data phase of transfer i and script_irq[i] is irq in that
  // cycle, both as left by the edge that starts the data phase. A transfer marked bus_reset holds hresetn low for
  // its edge instead. With at_pix_rise, the first address phase is taken at the first hclk rising edge after
  // pix_rst_n rises.
  task automatic script_run(string label, bit at_pix_rise = 1'b0);
    logic last_pending;
    int count;
    count = script.size();
    last_pending = 1'b0;
    ahb_acquire();
    script_read.delete();
    script_irq.delete();
    script_pix_low.delete();
    @(negedge hclk);
    if (at_pix_rise) begin
      // The stream's next entry is driven at the next falling edge of pix_clk, which always comes before the next
      // rising edge of hclk at these periods.
      while (!(pix_rst_n === 1'b0 && builder.stream.size() > 0 && builder.stream[0].rst_n === 1'b1)) begin
        @(negedge hclk);
      end
    end
    for (int i = 0; i <= count; i++) begin
      if (i > 0) begin
        @(negedge hclk);
      end
      if (i < count && script[i].bus_reset) begin
        hresetn = 1'b0;
        ahb_idle_bus();
      end else if (i < count) begin
        hresetn = 1'b1;
        hsel = 1'b1;
        haddr = script[i].address;
        htrans = HTRANS_NONSEQ;
        hwrite = script[i].write;
        hsize = 3'd2;
      end else begin
        ahb_idle_bus();
      end
      hwdata = (i > 0 && script[i - 1].write) ? script[i - 1].data : 32'hDEAD_BEEF;
      #(HCLK_PERIOD_NS / 4.0);
      if (i > 0) begin
        script_read.push_back(hrdata);
        script_irq.push_back(irq);
        script_pix_low.push_back(pix_rst_n !== 1'b1);
        if (script[i - 1].bus_reset) begin
          if (hreadyout !== 1'b1 || hresp !== 1'b0 || irq !== 1'b0) begin
            fail($sformatf("%s: hreadyout %b, hresp %b and irq %b after an edge with hresetn low", label, hreadyout,
                           hresp, irq));
          end
        end else if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
          fail($sformatf("%s: transfer %0d at %h was not zero-wait OKAY", label, i - 1, script[i - 1].address));
        end
      end

      // The check swath starts right after the edge at which CONFIG_PENDING falls, since the pix_clk side has
      // taken the pair by then. Its first beat reaches pix_clk about a nanosecond later.
      if (i < count && reads(i, ADDRESS_STATUS)) begin
        @(posedge hclk);
        #0.1;
        if (fall_swath_seed >= 0 && i > fall_swath_after && last_pending === 1'b1 && hrdata[1] === 1'b0) begin
          if (builder.stream.size() != 0) begin
            fail($sformatf("%s: the pixel stream was still busy when CONFIG_PENDING fell", label));
          end
          builder.model_enable = fall_swath_enable;
          builder.push_line(glm_pixels::RANDOM, fall_swath_seed, 0, LINE_BEATS, 1'b1, 1'b1, -1, -1, 0);
          fall_swath_seed = -1;
        end
        last_pending = hrdata[1];
      end
    end
    ahb_lock = 1'b0;
    if (fall_swath_seed >= 0) begin
      fail($sformatf("%s: no fall of CONFIG_PENDING started the check swath", label));
    end
    fall_swath_seed = -1;
    fall_swath_after = -1;

    // unused bits read 0
    foreach (script[i]) begin
      if ((reads(i, ADDRESS_IRQ_STATUS) || reads(i, ADDRESS_IRQ_ENABLE)) && script_read[i][31:6] !== 26'h0) begin
        fail($sformatf("%s: register %h reads %h, bits 31:6 must read 0", label, script[i].address, script_read[i]));
      end
      if (reads(i, ADDRESS_STATUS) && (script_read[i][31:2] !== 30'h0 || $isunknown(script_read[i][1:0]))) begin
        fail($sformatf("%s: STATUS reads %h", label, script_read[i]));
      end
    end
  endtask

  // Transfers that read STATUS with CONFIG_PENDING high after a read with it low, and low after high
  function automatic void pending_edges(output int rises [$], output int falls [$]);
    logic last;
    bit first;
    first = 1'b1;
    last = 1'b0;
    rises.delete();
    falls.delete();
    foreach (script[i]) begin
      if (reads(i, ADDRESS_STATUS)) begin
        if (!first && last === 1'b0 && script_read[i][1] === 1'b1) begin
          rises.push_back(i);
        end
        if (!first && last === 1'b1 && script_read[i][1] === 1'b0) begin
          falls.push_back(i);
        end
        last = script_read[i][1];
        first = 1'b0;
      end
    end
  endfunction

  // CONFIG_PENDING fell at the edge that starts transfer fall, so CONFIG_DONE is set at the next edge and irq,
  // with IRQ_ENABLE bit 5 alone set, rises at the one after that and stays high.
  function automatic void check_irq_edge(string label, int fall, int from);
    if (!reads(fall - 1, ADDRESS_STATUS)) begin
      fail($sformatf("%s: the fall of CONFIG_PENDING at transfer %0d was not read in the cycle before", label, fall));
      return;
    end
    for (int i = from; i < script_irq.size(); i++) begin
      if (script_irq[i] !== (i >= fall + 2)) begin
        fail($sformatf("%s: irq %b in transfer %0d, CONFIG_PENDING fell in transfer %0d and irq must rise 2 later",
                       label, script_irq[i], i, fall));
        return;
      end
    end
  endfunction

  // STATUS and IRQ_STATUS read in turn: CONFIG_DONE reads clear in the cycle after a read of CONFIG_PENDING high,
  // and set in the cycle after the read that first shows it low. irq stays low.
  function automatic void check_in_turn(string label, int fall);
    for (int i = 1; i < script.size(); i++) begin
      if (reads(i, ADDRESS_IRQ_STATUS) && reads(i - 1, ADDRESS_STATUS) && i - 1 <= fall) begin
        if (i - 1 < fall && script_read[i - 1][1] === 1'b1 && script_read[i][5] !== 1'b0) begin
          fail($sformatf("%s: CONFIG_DONE reads %b in the cycle after CONFIG_PENDING read 1", label,
                         script_read[i][5]));
        end
        if (i - 1 == fall && script_read[i][5] !== 1'b1) begin
          fail($sformatf("%s: CONFIG_DONE reads %b in the cycle after CONFIG_PENDING first read 0", label,
                         script_read[i][5]));
        end
      end
    end
    foreach (script_irq[i]) begin
      if (script_irq[i] !== 1'b0) begin
        fail($sformatf("%s: irq %b with IRQ_ENABLE bit 5 clear", label, script_irq[i]));
        return;
      end
    end
  endfunction

  function automatic void check_last_done(string label, logic expected);
    int last;
    last = script.size() - 1;
    if (!reads(last, ADDRESS_IRQ_STATUS) || script_read[last][5] !== expected) begin
      fail($sformatf("%s: CONFIG_DONE reads %b at the end, expected %b", label, script_read[last][5], expected));
    end
  endfunction

  // IRQ_ENABLE bit 5 alone or clear, CONFIG_DONE cleared and no copy pending
  task automatic config_prepare(string label, logic irq_on);
    drain_stream();
    ahb_write(ADDRESS_IRQ_ENABLE, irq_on ? 32'h20 : 32'h0);
    ahb_write(ADDRESS_IRQ_STATUS, 32'h20);
    expect_register(ADDRESS_IRQ_STATUS, 32'hFFFF_FFE0, 32'h0, {label, ": CONFIG_DONE before the case"});
    expect_register(ADDRESS_STATUS, 32'h2, 32'h0, {label, ": CONFIG_PENDING before the case"});
    script.delete();
  endtask

  // A write of CTRL or PIVOT_FLOOR, after some reads of STATUS. A write of CTRL toggles ENABLE, and a one-line swath
  // started where CONFIG_PENDING falls must see the new value in force.
  task automatic config_write_case(string label, logic [11:0] address, logic [31:0] value, logic irq_on,
                                   int reads_before);
    int rises [$];
    int falls [$];
    int written;
    config_prepare(label, irq_on);
    script_reads(ADDRESS_STATUS, reads_before);
    written = script.size();
    script_add(1'b1, address, value);
    if (irq_on) begin
      script_reads(ADDRESS_STATUS, 64);
    end else begin
      script_reads_in_turn(32);
    end
    script_reads(ADDRESS_IRQ_STATUS, 1);
    if (address == ADDRESS_CTRL) begin
      fall_swath_seed = 300 + reads_before;
      fall_swath_enable = value[0];
    end else begin
      builder.model_floor = value;
    end
    script_run(label);
    pending_edges(rises, falls);
    if (rises.size() != 1 || rises[0] != written + 1) begin
      fail($sformatf("%s: CONFIG_PENDING rose %0d times, expected once in the transfer after the write", label,
                     rises.size()));
    end
    if (falls.size() != 1) begin
      fail($sformatf("%s: CONFIG_PENDING fell %0d times, expected once", label, falls.size()));
    end else if (irq_on) begin
      check_irq_edge(label, falls[0], 0);
    end else begin
      check_in_turn(label, falls[0]);
    end
    check_last_done(label, 1'b1);
  endtask

  // Writes of 1 to CONFIG_DONE in every cycle while it is set: the set wins, so it reads 1 for one cycle and
  // irq is high for one cycle.
  task automatic config_set_and_clear(string label, logic [11:0] address, logic [31:0] value);
    int pulses;
    config_prepare(label, 1'b1);
    script_add(1'b1, address, value);
    script_reads(ADDRESS_STATUS, 1);
    script_add(1'b1, ADDRESS_IRQ_STATUS, 32'h20, 70);
    script_reads(ADDRESS_STATUS, 1);
    script_reads(ADDRESS_IRQ_STATUS, 1);
    if (address == ADDRESS_CTRL) begin
      builder.model_enable = value[0];
    end else begin
      builder.model_floor = value;
    end
    script_run(label);
    pulses = 0;
    foreach (script_irq[i]) begin
      pulses += int'(script_irq[i] === 1'b1);
    end
    if (script_read[1][1] !== 1'b1 || script_read[script.size() - 2][1] !== 1'b0) begin
      fail($sformatf("%s: CONFIG_PENDING reads %b before the writes to IRQ_STATUS and %b after them", label,
                     script_read[1][1], script_read[script.size() - 2][1]));
    end
    if (pulses != 1) begin
      fail($sformatf("%s: irq high for %0d cycles while CONFIG_DONE was written 1 in every cycle, expected 1", label,
                     pulses));
    end
    check_last_done(label, 1'b0);
  endtask

  // Writes of PIVOT_FLOOR and then CTRL, gap cycles apart. Where the copy of the first is still in flight at the
  // second, CONFIG_PENDING falls once, after the later pair is in force.
  task automatic config_in_flight_case(int gap, inout int in_flight, inout int completed);
    string label;
    int rises [$];
    int falls [$];
    int second;
    logic enable;
    label = $sformatf("second write %0d cycles after the first", gap);
    enable = !builder.model_enable;
    config_prepare(label, 1'b1);
    script_reads(ADDRESS_STATUS, 2);
    script_add(1'b1, ADDRESS_FLOOR, 32'h4000_0000 + 32'(gap));
    script_reads(ADDRESS_STATUS, gap - 1);
    second = script.size();
    script_add(1'b1, ADDRESS_CTRL, {31'h0, enable});
    script_reads(ADDRESS_STATUS, 64);
    script_reads(ADDRESS_IRQ_STATUS, 1);
    builder.model_floor = 32'h4000_0000 + 32'(gap);
    fall_swath_seed = 400 + gap;
    fall_swath_after = second;
    fall_swath_enable = enable;
    script_run(label);
    pending_edges(rises, falls);
    if (script_read[second + 1][1] !== 1'b1) begin
      fail($sformatf("%s: CONFIG_PENDING reads %b in the transfer after the second write", label,
                     script_read[second + 1][1]));
    end else if (gap == 1 || script_read[second - 1][1] === 1'b1) begin
      if (script_irq[second + 2] === 1'b1) begin
        // The first copy completed at the edge that took the second write's address, where no read saw it.
        completed++;
        if (falls.size() != 1 || falls[0] < second) begin
          fail($sformatf("%s: CONFIG_PENDING fell %0d times, expected once after the second write", label,
                         falls.size()));
        end
      end else begin
        in_flight++;
        if (falls.size() != 1 || falls[0] < second) begin
          fail($sformatf("%s: CONFIG_PENDING fell %0d times, expected once after the second write", label,
                         falls.size()));
        end else begin
          check_irq_edge(label, falls[0], 0);
        end
      end
    end else begin
      completed++;
      if (falls.size() != 2 || falls[1] < second) begin
        fail($sformatf("%s: CONFIG_PENDING fell %0d times, expected once for each write", label, falls.size()));
      end else begin
        check_irq_edge(label, falls[0], 0);
      end
    end
    check_last_done(label, 1'b1);
  endtask

  // pix_rst_n alone in mid-line. A written pair that differs from the reset pair is copied again, which sets
  // CONFIG_DONE once more, and the reset pair sets nothing.
  task automatic config_pix_reset_case(string label, logic enable, logic [31:0] floor);
    int rises [$];
    int falls [$];
    int base;
    int low_start;
    int low_end;
    logic differs;
    differs = enable || floor != FP_ONE;
    ahb_write(ADDRESS_CTRL, {31'h0, enable});
    ahb_write(ADDRESS_FLOOR, floor);
    builder.model_enable = enable;
    builder.model_floor = floor;
    wait_ns(150.0);
    config_prepare(label, 1'b1);
    base = line_starts;
    builder.push_swath(glm_pixels::RANDOM, 500 + int'(enable), 2, 1'b0, LINE_BEATS);
    builder.push_line(glm_pixels::RANDOM, 500 + int'(enable), 2, 300, 1'b0, 1'b0, -1, -1, 0);
    builder.push_pix_reset(40);
    builder.push_idle(3);
    wait_lines(base + 3);
    script_reads(ADDRESS_STATUS, int'(real'(builder.stream.size()) * pix_period_ns / HCLK_PERIOD_NS) + 80);
    script_reads(ADDRESS_IRQ_STATUS, 1);
    if (differs) begin
      fall_swath_seed = 510;
      fall_swath_enable = enable;
    end
    script_run(label);
    pending_edges(rises, falls);
    low_start = -1;
    low_end = -1;
    foreach (script_pix_low[i]) begin
      if (script_pix_low[i] && low_start < 0) begin
        low_start = i;
      end
      if (!script_pix_low[i] && low_start >= 0 && low_end < 0) begin
        low_end = i;
      end
    end
    if (low_start < 0 || low_end < 0) begin
      fail($sformatf("%s: pix_rst_n did not fall and rise while STATUS was read", label));
    end else if (!differs) begin
      if (rises.size() != 0 || falls.size() != 0) begin
        fail($sformatf("%s: CONFIG_PENDING rose %0d times with the reset pair written", label, rises.size()));
      end
      foreach (script_irq[i]) begin
        if (script_irq[i] !== 1'b0) begin
          fail($sformatf("%s: irq %b after a pix_clk reset with the reset pair written", label, script_irq[i]));
          break;
        end
      end
      check_last_done(label, 1'b0);
    end else if (rises.size() != 1 || falls.size() != 1) begin
      fail($sformatf("%s: CONFIG_PENDING rose %0d and fell %0d times, expected once each", label, rises.size(),
                     falls.size()));
    end else begin
      if (rises[0] < low_start) begin
        fail($sformatf("%s: CONFIG_PENDING rose before pix_rst_n fell", label));
      end
      if (falls[0] < low_end) begin
        fail($sformatf("%s: CONFIG_PENDING fell before pix_rst_n rose", label));
      end
      check_irq_edge(label, falls[0], 0);
      check_last_done(label, 1'b1);
    end
    drain_stream();
  endtask

  // hresetn alone in mid-swath, with CONFIG_DONE set and enabled: both registers read 0 in the first cycle after
  // it, and nothing sets CONFIG_DONE afterwards
  task automatic config_bus_reset_case(string label, int edges);
    int rises [$];
    int falls [$];
    int base;
    ahb_write(ADDRESS_IRQ_ENABLE, 32'h20);
    ahb_write(ADDRESS_FLOOR, 32'h4080_0000);
    ahb_write(ADDRESS_CTRL, 32'h1);
    builder.model_enable = 1'b1;
    builder.model_floor = 32'h4080_0000;
    wait_ns(150.0);
    flat_irq_level(1'b1, {label, ": irq with CONFIG_DONE set before hresetn"});
    base = line_starts;
    builder.push_swath(glm_pixels::RANDOM, 520 + edges, 2, 1'b1, LINE_BEATS);
    wait_lines(base + 1);
    wait_pix_cycles(200);
    script.delete();
    script_bus_reset(edges);
    script_reads(ADDRESS_IRQ_STATUS, 1);
    script_reads(ADDRESS_IRQ_ENABLE, 1);
    script_reads(ADDRESS_STATUS, 120);
    script_reads(ADDRESS_IRQ_STATUS, 1);
    script_run(label);
    builder.model_enable = 1'b0;
    builder.model_floor = FP_ONE;
    if (script_read[edges] !== 32'h0 || script_read[edges + 1] !== 32'h0) begin
      fail($sformatf("%s: IRQ_STATUS %h and IRQ_ENABLE %h in the first cycles after hresetn", label,
                     script_read[edges], script_read[edges + 1]));
    end
    pending_edges(rises, falls);
    foreach (script[i]) begin
      if (reads(i, ADDRESS_STATUS) && script_read[i][1] !== 1'b0) begin
        fail($sformatf("%s: CONFIG_PENDING reads %b after hresetn", label, script_read[i][1]));
        break;
      end
    end
    foreach (script_irq[i]) begin
      if (script_irq[i] !== 1'b0) begin
        fail($sformatf("%s: irq %b after hresetn", label, script_irq[i]));
        break;
      end
    end
    check_last_done(label, 1'b0);
    drain_stream();
  endtask

  // hresetn for one edge while a written pair is pending: it clears CONFIG_PENDING and sets nothing
  task automatic config_bus_reset_pending(string label);
    config_prepare(label, 1'b1);
    script_add(1'b1, ADDRESS_CTRL, {31'h0, !builder.model_enable});
    script_reads(ADDRESS_STATUS, 1);
    script_bus_reset(1);
    script_reads(ADDRESS_IRQ_STATUS, 1);
    script_reads(ADDRESS_STATUS, 60);
    script_reads(ADDRESS_IRQ_STATUS, 1);
    script_run(label);
    builder.model_enable = 1'b0;
    builder.model_floor = FP_ONE;
    if (script_read[1][1] !== 1'b1) begin
      fail($sformatf("%s: CONFIG_PENDING reads %b before hresetn", label, script_read[1][1]));
    end
    if (script_read[3][5] !== 1'b0) begin
      fail($sformatf("%s: CONFIG_DONE reads %b in the first cycle after hresetn", label, script_read[3][5]));
    end
    foreach (script_irq[i]) begin
      if (i >= 2 && script_irq[i] !== 1'b0) begin
        fail($sformatf("%s: irq %b after hresetn", label, script_irq[i]));
        break;
      end
    end
    foreach (script[i]) begin
      if (i > 3 && reads(i, ADDRESS_STATUS) && script_read[i][1] !== 1'b0) begin
        fail($sformatf("%s: CONFIG_PENDING reads %b after hresetn", label, script_read[i][1]));
        break;
      end
    end
    check_last_done(label, 1'b0);
  endtask

  // A write of CTRL or PIVOT_FLOOR in the first hclk cycle after hresetn, and of CTRL in the first after pix_rst_n
  // rises: each is taken and sets CONFIG_DONE once its pair is in force.
  task automatic config_first_cycle_bus(string label, logic [11:0] address, logic [31:0] value);
    int rises [$];
    int falls [$];
    drain_stream();
    script.delete();
    script_bus_reset(3);
    script_add(1'b1, address, value);
    script_reads(address, 1);
    script_reads_in_turn(120);
    script_reads(ADDRESS_IRQ_STATUS, 1);
    builder.model_enable = 1'b0;
    builder.model_floor = FP_ONE;
    if (address == ADDRESS_CTRL) begin
      fall_swath_seed = 530;
      fall_swath_enable = value[0];
    end else begin
      builder.model_floor = value;
    end
    script_run(label);
    if (script_read[4] !== value) begin
      fail($sformatf("%s: register %h reads %h after the write in the first cycle, expected %h", label, address,
                     script_read[4], value));
    end
    pending_edges(rises, falls);
    if (script_read[5][1] !== 1'b1 || falls.size() != 1) begin
      fail($sformatf("%s: CONFIG_PENDING read %b after the write and fell %0d times, expected 1 and once", label,
                     script_read[5][1], falls.size()));
    end else begin
      check_in_turn(label, falls[0]);
    end
    check_last_done(label, 1'b1);
  endtask

  // A write of CTRL while the pix_clk side is in reset: CONFIG_PENDING rises at once and falls only after the
  // reset, once the pair has been copied
  task automatic config_write_in_pix_reset(string label);
    int rises [$];
    int falls [$];
    int start;
    ahb_write(ADDRESS_CTRL, 32'h0);
    ahb_write(ADDRESS_FLOOR, FP_ONE);
    builder.model_enable = 1'b0;
    builder.model_floor = FP_ONE;
    wait_ns(150.0);
    config_prepare(label, 1'b1);
    builder.push_pix_reset(80);
    builder.push_idle(3);
    while (pix_rst_n !== 1'b0) begin
      @(negedge pix_clk);
    end
    wait_pix_cycles(30);
    script_add(1'b1, ADDRESS_CTRL, 32'h1);
    script_reads(ADDRESS_STATUS, 100);
    script_reads(ADDRESS_IRQ_STATUS, 1);
    fall_swath_seed = 550;
    fall_swath_enable = 1'b1;
    script_run(label);
    pending_edges(rises, falls);
    start = 0;
    while (start < script_pix_low.size() && script_pix_low[start]) begin
      start++;
    end
    if (!script_pix_low[1] || script_read[1][1] !== 1'b1) begin
      fail($sformatf("%s: CONFIG_PENDING reads %b after a write while pix_rst_n is low", label, script_read[1][1]));
    end else if (falls.size() != 1 || falls[0] < start) begin
      fail($sformatf("%s: CONFIG_PENDING fell %0d times, expected once after pix_rst_n rose", label, falls.size()));
    end else begin
      check_irq_edge(label, falls[0], 0);
    end
    check_last_done(label, 1'b1);
  endtask

  task automatic config_first_cycle_pix(string label);
    int rises [$];
    int falls [$];
    ahb_write(ADDRESS_CTRL, 32'h0);
    ahb_write(ADDRESS_FLOOR, FP_ONE);
    builder.model_enable = 1'b0;
    builder.model_floor = FP_ONE;
    wait_ns(150.0);
    config_prepare(label, 1'b1);
    builder.push_pix_reset(20);
    builder.push_idle(3);
    script_add(1'b1, ADDRESS_CTRL, 32'h1);
    script_reads(ADDRESS_CTRL, 1);
    script_reads(ADDRESS_STATUS, 120);
    script_reads(ADDRESS_IRQ_STATUS, 1);
    fall_swath_seed = 540;
    fall_swath_enable = 1'b1;
    script_run(label, 1'b1);
    if (script_read[1] !== 32'h1) begin
      fail($sformatf("%s: CTRL reads %h after the write in the first cycle", label, script_read[1]));
    end
    pending_edges(rises, falls);
    if (script_read[2][1] !== 1'b1 || falls.size() != 1) begin
      fail($sformatf("%s: CONFIG_PENDING read %b after the write and fell %0d times, expected 1 and once", label,
                     script_read[2][1], falls.size()));
    end else begin
      check_irq_edge(label, falls[0], 0);
    end
    check_last_done(label, 1'b1);
  endtask

  task automatic run_config_done();
    int in_flight;
    int completed;

    // identifier, reset values and bit 5 read back
    expect_register(ADDRESS_ID, 32'hFFFF_FFFF, 32'h474C_4D02, "ID of release 1.4");
    expect_register(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after reset");
    expect_register(ADDRESS_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after both resets");
    ahb_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h3F, "IRQ_ENABLE all ones");
    ahb_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFE0);
    expect_register(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h20, "IRQ_ENABLE bit 5 alone");
    ahb_write(ADDRESS_IRQ_STATUS, 32'hFFFF_FFC0);
    expect_register(ADDRESS_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after writing 1 to bits 31:6");

    // each register, irq on and off, at several phases of the continuous copy
    for (int round = 0; round < 8; round++) begin
      if (round % 2 == 0) begin
        config_write_case($sformatf("CTRL write %0d", round), ADDRESS_CTRL, {31'h0, !builder.model_enable},
                          round % 4 == 0, 1 + round);
      end else begin
        config_write_case($sformatf("PIVOT_FLOOR write %0d", round), ADDRESS_FLOOR, 32'h4100_0000 + 32'(round),
                          round % 4 == 1, 1 + round);
      end
    end
    config_write_case("CTRL write of the same value", ADDRESS_CTRL, {31'h0, builder.model_enable}, 1'b1, 2);
    config_write_case("PIVOT_FLOOR write of the same value", ADDRESS_FLOOR, builder.model_floor, 1'b0, 3);

    // writing 0 leaves CONFIG_DONE and writing 1 clears it, and irq follows IRQ_ENABLE bit 5
    drain_stream();
    wait_ns(300.0);
    expect_register(ADDRESS_IRQ_STATUS, 32'hFFFF_FFE0, 32'h20, "CONFIG_DONE before the enable");
    flat_irq_level(1'b0, "CONFIG_DONE with IRQ_ENABLE bit 5 clear");
    ahb_write(ADDRESS_IRQ_ENABLE, 32'h1F);
    ahb_write(ADDRESS_IRQ_STATUS, 32'h1F);
    flat_irq_level(1'b0, "CONFIG_DONE with IRQ_ENABLE bits 4:0 set");
    ahb_write(ADDRESS_IRQ_ENABLE, 32'h20);
    flat_irq_level(1'b1, "CONFIG_DONE with IRQ_ENABLE bit 5 set");
    ahb_write(ADDRESS_IRQ_STATUS, 32'hFFFF_FFDF);
    expect_register(ADDRESS_IRQ_STATUS, 32'hFFFF_FFE0, 32'h20, "CONFIG_DONE after writing 0 to it");
    flat_irq_level(1'b1, "CONFIG_DONE after writing 0 to it");
    ahb_write(ADDRESS_IRQ_STATUS, 32'h20);
    flat_irq_level(1'b0, "CONFIG_DONE after writing 1 to it");
    expect_register(ADDRESS_IRQ_STATUS, 32'hFFFF_FFE0, 32'h0, "CONFIG_DONE after writing 1 to it");
    check_counters("config_done writes");

    // a set and a clear in the same cycle
    config_set_and_clear("set and clear after a CTRL write", ADDRESS_CTRL, {31'h0, !builder.model_enable});
    config_set_and_clear("set and clear after a PIVOT_FLOOR write", ADDRESS_FLOOR, 32'h4200_0000);
    config_set_and_clear("set and clear after a second CTRL write", ADDRESS_CTRL, {31'h0, !builder.model_enable});

    // a second write while the first is in flight
    in_flight = 0;
    completed = 0;
    for (int gap = 1; gap <= 24; gap++) begin
      config_in_flight_case(gap, in_flight, completed);
    end
    $display("config_done: second write inside the first copy %0d times, after it %0d times", in_flight, completed);
    if (in_flight < 4) begin
      fail($sformatf("only %0d second writes fell inside the first copy", in_flight));
    end
    drain_stream();
    wait_ns(300.0);
    check_counters("config_done second writes");

    // either reset alone in mid-swath
    config_pix_reset_case("pix_rst_n with ENABLE set", 1'b1, 32'h4300_0000);
    config_pix_reset_case("pix_rst_n with PIVOT_FLOOR written", 1'b0, 32'h4300_0000);
    config_pix_reset_case("pix_rst_n with the reset pair", 1'b0, FP_ONE);
    wait_ns(300.0);
    check_counters("config_done after pix_rst_n");
    config_bus_reset_case("hresetn for one edge", 1);
    config_bus_reset_case("hresetn for three edges", 3);
    config_bus_reset_pending("hresetn with a write pending");
    wait_ns(300.0);
    check_counters("config_done after hresetn");

    // a write in the first cycle after each reset
    config_first_cycle_bus("CTRL in the first cycle after hresetn", ADDRESS_CTRL, 32'h1);
    config_first_cycle_bus("PIVOT_FLOOR in the first cycle after hresetn", ADDRESS_FLOOR, 32'h4400_0000);
    config_first_cycle_pix("CTRL in the first cycle after pix_rst_n");
    config_write_in_pix_reset("CTRL while pix_rst_n is low");
    drain_stream();
    wait_ns(300.0);
    check_counters("config_done after the first cycles");
  endtask

  // Main

  initial begin
    run_done = 1'b0;
    pix_cycle = 0;
    line_starts = 0;
    last_beats = 0;
    clocks_quiet = 1'b0;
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
      "regs": begin
        // the ECOs' interrupt cases follow, each from a fresh reset, since the bench runs at most twelve tests
        run_regs();
        reset_all();
        run_flat_irq();
        reset_all();
        run_config_done();
      end
      "gaps": run_gaps();
      "random_ready": run_random_ready();
      "extremes": run_extremes();
      "flat_irq": run_flat_irq();
      "config_done": run_config_done();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
