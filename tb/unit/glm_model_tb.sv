// Unit bench of the reference model against hand-worked cases and FP32 vectors
module glm_model_tb;
  import glm_model_pkg::*;

  int passed;
  int failed;

  function automatic void report(string name, logic ok, string detail);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: %s", name, detail);
    end
  endfunction

  function automatic string strip(string text);
    int last;
    last = text.len() - 1;
    while (last >= 0 && (text[last] == "\n" || text[last] == "\r" || text[last] == " ")) begin
      last--;
    end
    return text.substr(0, last);
  endfunction

  // Hand-typed FP32 cases

  task automatic run_fp_cases(string path);
    int file;
    string text;
    string kind;
    logic [31:0] a, b, c, d, e, expected, result;
    int count;
    file = $fopen(path, "r");
    if (file == 0) begin
      report(path, 1'b0, "cannot open");
      return;
    end
    while ($fgets(text, file) > 0) begin
      if (text.len() < 2 || text[0] == "#") begin
        continue;
      end
      count = $sscanf(text, "%s", kind);
      if (kind == "fused") begin
        count = $sscanf(text, "%s %h %h %h %h %h %h", kind, a, b, c, d, e, expected);
        result = fp_fused(a, b, c, d, e);
      end else if (kind == "recip") begin
        count = $sscanf(text, "%s %h %h", kind, a, expected);
        result = fp_reciprocal(a);
      end else begin
        continue;
      end
      report($sformatf("fp %s", strip(text)), result === expected, $sformatf("got %h", result));
    end
    $fclose(file);
  endtask

  // Vector files: every vector must match, one result per file

  task automatic run_vector_file(string path, logic fused);
    int file;
    string text;
    logic [31:0] a, b, c, d, e, expected, result;
    int count;
    int vectors;
    int mismatches;
    file = $fopen(path, "r");
    if (file == 0) begin
      report(path, 1'b0, "cannot open");
      return;
    end
    vectors = 0;
    mismatches = 0;
    while ($fgets(text, file) > 0) begin
      if (text.len() < 2 || text[0] == "#") begin
        continue;
      end
      if (fused) begin
        count = $sscanf(text, "%h %h %h %h %h %h", a, b, c, d, e, expected);
        result = fp_fused(a, b, c, d, e);
      end else begin
        count = $sscanf(text, "%h %h", a, expected);
        result = fp_reciprocal(a);
      end
      vectors++;
      if (result !== expected) begin
        mismatches++;
        if (mismatches <= 5) begin
          $display("  mismatch %s: got %h", strip(text), result);
        end
      end
    end
    $fclose(file);
    report(path, vectors > 0 && mismatches == 0, $sformatf("%0d of %0d vectors differ", mismatches, vectors));
  endtask

  // Hand-worked windows

  function automatic int walsh_pixel(int coefficients [4], int x, int y);
    /* verilator no_inline_task */
    int a, b, c;
    a = (x % 2 == 0) ? 1 : -1;
    b = ((x / 2) % 2 == 0) ? 1 : -1;
    c = (y % 2 == 0) ? 1 : -1;
    return coefficients[0] + coefficients[1] * a + coefficients[2] * b + coefficients[3] * c;
  endfunction

  function automatic window_result_t solve_walsh(int channel [6][4], logic [31:0] floor);
    /* verilator no_inline_task */
    longint sums [FIELDS];
    longint v [6];
    for (int f = 0; f < FIELDS; f++) begin
      sums[f] = 0;
    end
    for (int y = 0; y < 32; y++) begin
      for (int x = 0; x < 32; x++) begin
        for (int j = 0; j < 6; j++) begin
          v[j] = longint'(walsh_pixel(channel[j], x, y));
        end
        sums[0] += v[0] * v[0];
        sums[1] += v[0] * v[1];
        sums[2] += v[0] * v[2];
        sums[3] += v[1] * v[1];
        sums[4] += v[1] * v[2];
        sums[5] += v[2] * v[2];
        for (int i = 0; i < 3; i++) begin
          for (int k = 0; k < 3; k++) begin
            sums[6 + 3 * i + k] += v[i] * v[3 + k];
          end
        end
        for (int j = 0; j < 6; j++) begin
          sums[15 + j] += v[j];
        end
      end
    end
    return solve_window(sums, floor);
  endfunction

  task automatic run_windows(string path);
    int file;
    string text;
    string kind;
    string name;
    logic [31:0] floor;
    int channel [6][4];
    int index;
    int count;
    logic [31:0] words [4];
    logic [31:0] pivots [3];
    logic have_pivots;
    int flat;
    logic [127:0] beats [3];
    logic have_beat [3];
    window_result_t result;
    file = $fopen(path, "r");
    if (file == 0) begin
      report(path, 1'b0, "cannot open");
      return;
    end
    while ($fgets(text, file) > 0) begin
      if (text.len() < 2 || text[0] == "#") begin
        continue;
      end
      count = $sscanf(text, "%s", kind);
      case (kind)
        "case": begin
          count = $sscanf(text, "%s %s", kind, name);
          have_pivots = 1'b0;
          have_beat = '{1'b0, 1'b0, 1'b0};
          flat = -1;
        end
        "floor": count = $sscanf(text, "%s %h", kind, floor);
        "channel": begin
          count = $sscanf(text, "%s %d", kind, index);
          count = $sscanf(text, "%s %d %d %d %d %d", kind, index, channel[index][0], channel[index][1],
                          channel[index][2], channel[index][3]);
        end
        "pivots": begin
          count = $sscanf(text, "%s %h %h %h", kind, pivots[0], pivots[1], pivots[2]);
          have_pivots = 1'b1;
        end
        "flat": count = $sscanf(text, "%s %d", kind, flat);
        "beat": begin
          count = $sscanf(text, "%s %d %h %h %h %h", kind, index, words[0], words[1], words[2], words[3]);
          beats[index] = {words[3], words[2], words[1], words[0]};
          have_beat[index] = 1'b1;
        end
        "end": begin
          result = solve_walsh(channel, floor);
          if (have_pivots) begin
            report($sformatf("window %s pivots", name),
                   result.pivot[0] === pivots[0] && result.pivot[1] === pivots[1] && result.pivot[2] === pivots[2],
                   $sformatf("got %h %h %h", result.pivot[0], result.pivot[1], result.pivot[2]));
          end
          if (flat >= 0) begin
            report($sformatf("window %s flat", name), result.flat === 1'(flat), $sformatf("got %b", result.flat));
          end
          for (int k = 0; k < 3; k++) begin
            if (have_beat[k]) begin
              report($sformatf("window %s channel %0d", name, k), result.beat[k] === beats[k],
                     $sformatf("got %h %h %h %h", result.beat[k][31:0], result.beat[k][63:32],
                               result.beat[k][95:64], result.beat[k][127:96]));
            end
          end
        end
        default: ;
      endcase
    end
    $fclose(file);
  endtask

  // Hand-worked beat sequences

  function automatic logic is_digit(byte character);
    return character >= "0" && character <= "9";
  endfunction

  task automatic play_token(glm_stream_model model, string token, ref logic enable);
    int position;
    int repeat_count;
    int beats;
    byte letter;
    logic end_marker;
    logic mid_start;
    logic mid_end;
    beat_t b;

    if (token == "!") begin
      enable = 1'b0;
      return;
    end
    if (token == "+") begin
      enable = 1'b1;
      return;
    end

    position = 0;
    repeat_count = 0;
    while (position < token.len() && is_digit(token[position])) begin
      repeat_count = repeat_count * 10 + int'(token[position] - "0");
      position++;
    end
    if (repeat_count == 0) begin
      repeat_count = 1;
    end
    letter = token[position];
    position++;
    beats = 0;
    while (position < token.len() && is_digit(token[position])) begin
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
    if (beats == 0) begin
      beats = (letter == "x") ? 1 : LINE_BEATS;
    end

    for (int r = 0; r < repeat_count; r++) begin
      for (int i = 0; i < beats; i++) begin
        b.data = {12{10'(i + 17 * r)}};
        b.line_start = (letter != "x") && i == 0;
        b.swath_start = (letter == "S" && i == 0) || (mid_start && i == 100);
        b.swath_end = (end_marker && i == beats - 1) || (mid_end && i == 100);
        model.beat(b, enable, FP_ONE);
      end
    end
  endtask

  task automatic run_markers(string path);
    int file;
    string text;
    string sequence_text;
    string name;
    string token;
    int colon;
    int start;
    int expected [5];
    int got [5];
    int count;
    logic enable;
    glm_stream_model model;
    file = $fopen(path, "r");
    if (file == 0) begin
      report(path, 1'b0, "cannot open");
      return;
    end
    while ($fgets(text, file) > 0) begin
      if (text.len() < 2 || text[0] == "#") begin
        continue;
      end
      text = strip(text);
      colon = -1;
      for (int i = 0; i < text.len(); i++) begin
        if (text[i] == ":") colon = i;
      end
      count = $sscanf(text.substr(colon + 1, text.len() - 1), "%d %d %d %d %d", expected[0], expected[1],
                      expected[2], expected[3], expected[4]);
      sequence_text = text.substr(0, colon - 1);
      count = $sscanf(sequence_text, "sequence %s", name);

      model = new();
      enable = 1'b1;
      start = 9 + name.len() + 1;
      token = "";
      for (int i = start; i <= sequence_text.len(); i++) begin
        if (i == sequence_text.len() || sequence_text[i] == " ") begin
          if (token.len() > 0) begin
            play_token(model, token, enable);
          end
          token = "";
        end else begin
          token = {token, string'(sequence_text[i])};
        end
      end

      got[0] = model.marker_errors;
      got[1] = model.lines_discarded;
      got[2] = model.swaths;
      got[3] = model.rows.size();
      got[4] = (model.rows.size() > 0) ? model.rows[$].usable : 0;
      report($sformatf("markers %s", name), got == expected,
             $sformatf("got %0d %0d %0d %0d %0d", got[0], got[1], got[2], got[3], got[4]));
    end
    $fclose(file);
  endtask

  initial begin
    passed = 0;
    failed = 0;
    run_fp_cases("tests/cases/model_fp_cases.txt");
    run_vector_file("tests/cases/fp_fused_vectors.txt", 1'b1);
    run_vector_file("tests/cases/fp_recip_vectors.txt", 1'b0);
    run_windows("tests/cases/model_windows.txt");
    run_markers("tests/cases/model_markers.txt");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
