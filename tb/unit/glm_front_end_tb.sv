// Front-end testbench: pixel input, product generator, line accumulators and block-sum banks
// We drive the pins with scripted and random swaths and keep our own model of the marker rules, from which we
// predict the beat stream, the events and the block sums. Each complete block row is read back through the
// combiner read port while the next row is being written.
module glm_front_end_tb;

  // Clock and reset
  logic clk = 1'b0;
  logic pix_rst_n = 1'b0;
  logic rst;

  always #5 clk = ~clk;

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  glm_reset_sync u_reset_sync (
    .clk           (clk),
    .reset_n_async (pix_rst_n),
    .rst           (rst)
  );

  // Pins and configuration
  logic         pix_valid = 1'b0;
  logic [119:0] pix_data = '0;
  logic         pix_line_start = 1'b0;
  logic         pix_swath_start = 1'b0;
  logic         pix_swath_end = 1'b0;
  logic         cfg_enable = 1'b0;
  logic [31:0]  cfg_floor = 32'h3F80_0000;
  logic         read_request = 1'b0;
  logic [5:0]   read_column = '0;

  // Units
  logic         beat_valid;
  logic [119:0] beat_data;
  logic         beat_first;
  logic         beat_last;
  logic [5:0]   beat_column;
  logic [3:0]   beat_line;
  logic [3:0]   beat_row;
  logic         row_abandon;
  logic [3:0]   abandon_row;
  logic         window_row_start;
  logic [3:0]   window_upper_row;
  logic [3:0]   window_lower_row;
  logic [31:0]  window_floor;
  logic         marker_error;
  logic         swath_done;
  logic         lines_discarded;
  logic [4:0]   lines_discarded_count;
  logic         busy;

  logic         term_valid;
  logic         term_first;
  logic         term_last;
  logic [5:0]   term_column;
  logic [3:0]   term_line;
  logic [3:0]   term_row;
  logic [314:0] term_products;
  logic [65:0]  term_channels;

  logic         sum_valid;
  logic [5:0]   sum_column;
  logic [3:0]   sum_line;
  logic [3:0]   sum_row;
  logic [359:0] sum_products;
  logic [83:0]  sum_channels;

  logic         read_grant;
  logic [587:0] read_data_bank0;
  logic [587:0] read_data_bank1;
  logic         write_done;
  logic         write_bank;
  logic [5:0]   write_column;
  logic [3:0]   write_row;
  logic [3:0]   write_line;

  glm_pixel_in u_pixel_in (
    .clk                   (clk),
    .rst                   (rst),
    .test_enable           (1'b0),
    .pix_valid             (pix_valid),
    .pix_data              (pix_data),
    .pix_line_start        (pix_line_start),
    .pix_swath_start       (pix_swath_start),
    .pix_swath_end         (pix_swath_end),
    .cfg_enable            (cfg_enable),
    .cfg_floor             (cfg_floor),
    .beat_valid            (beat_valid),
    .beat_data             (beat_data),
    .beat_first            (beat_first),
    .beat_last             (beat_last),
    .beat_column           (beat_column),
    .beat_line             (beat_line),
    .beat_row              (beat_row),
    .row_abandon           (row_abandon),
    .abandon_row           (abandon_row),
    .window_row_start      (window_row_start),
    .window_upper_row      (window_upper_row),
    .window_lower_row      (window_lower_row),
    .window_floor          (window_floor),
    .marker_error          (marker_error),
    .swath_done            (swath_done),
    .lines_discarded       (lines_discarded),
    .lines_discarded_count (lines_discarded_count),
    .busy                  (busy)
  );

  glm_product_gen u_product_gen (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (1'b0),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_column   (beat_column),
    .beat_line     (beat_line),
    .beat_row      (beat_row),
    .term_valid    (term_valid),
    .term_first    (term_first),
    .term_last     (term_last),
    .term_column   (term_column),
    .term_line     (term_line),
    .term_row      (term_row),
    .term_products (term_products),
    .term_channels (term_channels)
  );

  glm_line_acc u_line_acc (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (1'b0),
    .term_valid    (term_valid),
    .term_first    (term_first),
    .term_last     (term_last),
    .term_column   (term_column),
    .term_line     (term_line),
    .term_row      (term_row),
    .term_products (term_products),
    .term_channels (term_channels),
    .sum_valid     (sum_valid),
    .sum_column    (sum_column),
    .sum_line      (sum_line),
    .sum_row       (sum_row),
    .sum_products  (sum_products),
    .sum_channels  (sum_channels)
  );

  glm_block_bank u_block_bank (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (1'b0),
    .sum_valid       (sum_valid),
    .sum_column      (sum_column),
    .sum_line        (sum_line),
    .sum_row         (sum_row),
    .sum_products    (sum_products),
    .sum_channels    (sum_channels),
    .read_request    (read_request),
    .read_column     (read_column),
    .read_grant      (read_grant),
    .read_data_bank0 (read_data_bank0),
    .read_data_bank1 (read_data_bank1),
    .write_done      (write_done),
    .write_bank      (write_bank),
    .write_column    (write_column),
    .write_row       (write_row),
    .write_line      (write_line)
  );

  // Check bookkeeping
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 25) begin
        $display("FAIL at cycle %0d: %s", cycle, what);
      end
    end
  endfunction

  // Expectations, each stamped with the cycle in which the units must show it
  typedef struct {
    longint       stamp;
    logic [119:0] data;
    bit           first;
    bit           last;
    int           column;
    int           line;
    int           row;
  } beat_t;

  typedef struct {
    longint stamp;
    int     kind;
    int     value;
    int     lower;
    int     floor;
  } event_t;

  localparam int EventAbandon = 0;
  localparam int EventWindow = 1;
  localparam int EventDone = 2;
  localparam int EventDiscard = 3;

  typedef longint block_sums_t [64][21];

  typedef struct {
    longint      ready;
    int          bank;
    int          row;
    block_sums_t sums;
  } block_check_t;

  beat_t        expected_beats [$];
  event_t       expected_events [4][$];
  bit           expected_busy [longint];
  block_check_t block_checks [$];

  // Model of the marker rules
  localparam int NoSwath = 0;
  localparam int Active = 1;
  localparam int Ignored = 2;

  int          swath_state;
  bit          line_open;
  int          beats_in_line;
  int          lines_completed;
  int          rows_completed;
  int          row_sequence;
  bit          stray_armed;
  int          swath_floor;
  block_sums_t row_sums;
  bit          wrong_expectation;
  bit          wrong_done;

  int          expected_errors = 0;
  int          expected_discards = 0;
  int          expected_swaths = 0;
  int          expected_writes = 0;
  int          expected_windows = 0;
  int          expected_abandons = 0;
  int          expected_rows = 0;

  function automatic void model_reset();
    swath_state = NoSwath;
    line_open = 1'b0;
    beats_in_line = 0;
    lines_completed = 0;
    rows_completed = 0;
    row_sequence = 0;
    stray_armed = 1'b1;
  endfunction

  function automatic int pixel(input logic [119:0] data, input int channel, input int index);
    return int'(data[20 * channel + 10 * index +: 10]);
  endfunction

  function automatic void push_event(input int kind, input int value, input int lower, input int floor);
    event_t item;
    item.stamp = cycle + 2;
    item.kind = kind;
    item.value = value;
    item.lower = lower;
    item.floor = floor;
    expected_events[kind].push_back(item);
  endfunction

  // Field terms of one beat, in the project's term order
  function automatic void add_terms(input logic [119:0] data, input int column);
    int first_channel [15] = '{0, 0, 0, 1, 1, 2, 0, 0, 0, 1, 1, 1, 2, 2, 2};
    int second_channel [15] = '{0, 1, 2, 1, 2, 2, 3, 4, 5, 3, 4, 5, 3, 4, 5};
    for (int index = 0; index < 2; index++) begin
      for (int field = 0; field < 15; field++) begin
        row_sums[column][field] += longint'(pixel(data, first_channel[field], index))
                                   * longint'(pixel(data, second_channel[field], index));
      end
      for (int channel = 0; channel < 6; channel++) begin
        row_sums[column][15 + channel] += longint'(pixel(data, channel, index));
      end
    end
  endfunction

  function automatic void end_swath(inout int discards, inout bit abandon, inout bit done);
    if (swath_state == Active) begin
      done = 1'b1;
      if (lines_completed % 16 != 0) begin
        discards += lines_completed % 16;
        abandon = 1'b1;
      end
    end
    swath_state = NoSwath;
  endfunction

  function automatic void model_beat(input bit line_start, input bit swath_start, input bit swath_end,
                                     input logic [119:0] data);
    int   errors = 0;
    int   discards = 0;
    bit   abandon = 1'b0;
    bit   done = 1'b0;
    bit   in_line = 1'b0;
    bit   closed = 1'b0;
    int   abandoned_row;
    int   line_in_row;

    abandoned_row = row_sequence;

    // Rule 1
    if (swath_start && !line_start) begin
      errors++;
    end

    if (line_start) begin
      // Rule 2
      if (line_open) begin
        errors++;
        if (swath_state == Active) begin
          discards += lines_completed % 16 + 1;
          abandon = 1'b1;
        end
        swath_state = NoSwath;
      end else if (swath_start && swath_state != NoSwath) begin
        // Rule 3, the previous swath ends
        end_swath(discards, abandon, done);
      end

      if (swath_start) begin
        swath_state = cfg_enable ? Active : Ignored;
        lines_completed = 0;
        rows_completed = 0;
        swath_floor = int'(cfg_floor);
      end

      if (swath_state == Active) begin
        line_in_row = lines_completed % 16;
        if (line_in_row == 0) begin
          for (int column = 0; column < 64; column++) begin
            for (int field = 0; field < 21; field++) begin
              row_sums[column][field] = 0;
            end
          end
        end
        if (line_in_row == 15 && rows_completed >= 1) begin
          push_event(EventWindow, (row_sequence + 15) % 16, row_sequence, swath_floor);
          expected_windows++;
        end
      end else begin
        discards++;
      end

      line_open = 1'b1;
      beats_in_line = 0;
      in_line = 1'b1;
    end else if (line_open) begin
      // Rule 5
      in_line = 1'b1;
    end else begin
      // Rule 6
      if (stray_armed) begin
        errors++;
        stray_armed = 1'b0;
      end
    end

    if (in_line) begin
      if (swath_state == Active) begin
        beat_t item;
        item.stamp = cycle + 2;
        item.data = data;
        item.first = (beats_in_line % 8 == 0);
        item.last = (beats_in_line % 8 == 7);
        item.column = beats_in_line / 8;
        item.line = lines_completed % 16;
        item.row = row_sequence;
        expected_beats.push_back(item);
        add_terms(data, beats_in_line / 8);
        if (item.last) begin
          expected_writes++;
        end
      end
      beats_in_line++;
      if (beats_in_line == 512) begin
        line_open = 1'b0;
        stray_armed = 1'b1;
        closed = 1'b1;
        if (swath_state == Active) begin
          lines_completed++;
          if (lines_completed % 16 == 0) begin
            block_check_t entry;
            // The read-back may start inside the next row's later lines, whose read-modify-writes block the port.
            entry.ready = cycle + 40 + longint'($urandom_range(3000));
            entry.bank = row_sequence % 2;
            entry.row = row_sequence;
            entry.sums = row_sums;
            if (wrong_expectation && !wrong_done) begin
              entry.sums[5][3]++;
              wrong_done = 1'b1;
            end
            block_checks.push_back(entry);
            expected_rows++;
            rows_completed++;
            row_sequence = (row_sequence + 1) % 16;
          end
        end
      end
    end

    // Rule 7
    if (swath_end) begin
      if (closed && swath_state != NoSwath) begin
        end_swath(discards, abandon, done);
      end else begin
        errors++;
      end
    end

    expected_errors += errors;
    if (discards != 0) begin
      push_event(EventDiscard, discards, 0, 0);
      expected_discards += discards;
    end
    if (abandon) begin
      push_event(EventAbandon, abandoned_row, 0, 0);
      expected_abandons++;
    end
    if (done) begin
      push_event(EventDone, 0, 0, 0);
      expected_swaths++;
    end
  endfunction

  // Stimulus commands, built ahead and played by one driver process
  localparam int CommandBeat = 0;
  localparam int CommandConfig = 1;
  localparam int CommandReset = 2;
  localparam int CommandDrain = 3;

  typedef struct {
    int           kind;
    bit           valid;
    bit           line_start;
    bit           swath_start;
    bit           swath_end;
    logic [119:0] data;
    bit           enable;
    logic [31:0]  floor;
  } command_t;

  command_t commands [$];

  function automatic void push_beat(input bit valid, input bit line_start, input bit swath_start, input bit swath_end,
                                    input logic [119:0] data);
    command_t item;
    item.kind = CommandBeat;
    item.valid = valid;
    item.line_start = line_start;
    item.swath_start = swath_start;
    item.swath_end = swath_end;
    item.data = data;
    commands.push_back(item);
  endfunction

  function automatic void push_command(input int kind, input bit enable, input logic [31:0] floor);
    command_t item;
    item.kind = kind;
    item.enable = enable;
    item.floor = floor;
    commands.push_back(item);
  endfunction

  // Idle cycles carry random markers, which must count for nothing
  function automatic void idle(input int count);
    for (int index = 0; index < count; index++) begin
      push_beat(1'b0, 1'($urandom_range(1)), 1'($urandom_range(1)), 1'($urandom_range(1)), 120'({4{$urandom()}}));
    end
  endfunction

  localparam int DataRandom = 0;
  localparam int DataMaximum = 1;
  localparam int DataSmall = 2;

  function automatic logic [119:0] make_data(input int mode);
    logic [119:0] data;
    for (int field = 0; field < 12; field++) begin
      case (mode)
        DataMaximum: data[10 * field +: 10] = 10'd1023;
        DataSmall: data[10 * field +: 10] = 10'($urandom_range(7));
        default: data[10 * field +: 10] = 10'($urandom_range(1023));
      endcase
    end
    return data;
  endfunction

  // One line: beats, an optional swath end on beat end_beat, an optional lone swath start on beat alone_beat,
  // and random gaps inside the line with the given percentage.
  function automatic void send_line(input bit line_start, input bit swath_start, input int beats, input int end_beat,
                                    input int alone_beat, input int gap_percent, input int mode);
    for (int index = 0; index < beats; index++) begin
      while (gap_percent != 0 && $urandom_range(99) < gap_percent) begin
        idle(1);
      end
      push_beat(1'b1, line_start && index == 0, (swath_start && index == 0) || index == alone_beat,
                index == end_beat, make_data(mode));
    end
  endfunction

  // Lines of a swath, each followed by a gap of 0, 3, 14 or 15 cycles
  function automatic void send_lines(input int count, input int mode, input int gap_percent);
    int gaps [5] = '{0, 0, 14, 15, 3};
    for (int index = 0; index < count; index++) begin
      send_line(1'b1, 1'b0, 512, -1, -1, gap_percent, mode);
      idle(gaps[$urandom_range(4)]);
    end
  endfunction

  // Pin driver
  bit model_on = 1'b0;
  bit reader_busy = 1'b0;

  task automatic set_pins(input bit valid, input bit line_start, input bit swath_start, input bit swath_end,
                          input logic [119:0] data);
    pix_valid = valid;
    pix_line_start = line_start;
    pix_swath_start = swath_start;
    pix_swath_end = swath_end;
    pix_data = data;
  endtask

  // A reset puts a swath start on each of the three edges that must ignore it.
  task automatic play_commands();
    command_t item;
    while (commands.size() != 0) begin
      item = commands.pop_front();
      case (item.kind)
        CommandConfig: begin
          cfg_enable = item.enable;
          cfg_floor = item.floor;
        end
        CommandReset: begin
          @(negedge clk);
          pix_rst_n = 1'b0;
          set_pins(1'b0, 1'b0, 1'b0, 1'b0, '0);
          repeat (5) @(negedge clk);
          model_reset();
          model_on = 1'b1;
          pix_rst_n = 1'b1;
          set_pins(1'b1, 1'b1, 1'b1, 1'b0, make_data(DataRandom));
          repeat (2) begin
            @(negedge clk);
            set_pins(1'b1, 1'b1, 1'b1, 1'b0, make_data(DataRandom));
          end
        end
        CommandDrain: begin
          @(negedge clk);
          set_pins(1'b0, 1'b0, 1'b0, 1'b0, '0);
          repeat (80) @(negedge clk);
          while (reader_busy || block_checks.size() != 0) begin
            @(negedge clk);
          end
        end
        default: begin
          @(negedge clk);
          set_pins(item.valid, item.line_start, item.swath_start, item.swath_end, item.data);
          if (model_on) begin
            if (item.valid) begin
              model_beat(item.line_start, item.swath_start, item.swath_end, item.data);
            end
            expected_busy[cycle + 2] = (swath_state != NoSwath);
          end
        end
      endcase
    end
  endtask

  // Output monitor
  int seen_errors = 0;
  int seen_discards = 0;
  int seen_swaths = 0;
  int seen_writes = 0;
  int seen_windows = 0;
  int seen_abandons = 0;

  task automatic match_event(input int kind, input bit pulse, input int value, input int lower, input int floor);
    if (pulse) begin
      if (expected_events[kind].size() == 0) begin
        check(1'b0, $sformatf("unexpected event %0d", kind));
      end else begin
        event_t item;
        item = expected_events[kind].pop_front();
        check(item.stamp == cycle && item.value == value && item.lower == lower && item.floor == floor,
              $sformatf("event %0d expected at %0d (%0d %0d %08x), seen (%0d %0d %08x)", kind, item.stamp,
                        item.value, item.lower, item.floor, value, lower, floor));
      end
    end else if (expected_events[kind].size() != 0 && expected_events[kind][0].stamp <= cycle) begin
      check(1'b0, $sformatf("event %0d missing, expected at %0d", kind, expected_events[kind][0].stamp));
      void'(expected_events[kind].pop_front());
    end
  endtask

  always @(negedge clk) begin
    if (beat_valid) begin
      if (expected_beats.size() == 0) begin
        check(1'b0, "unexpected beat");
      end else begin
        beat_t item;
        item = expected_beats.pop_front();
        check(item.stamp == cycle && item.data == beat_data && item.first == beat_first && item.last == beat_last
              && item.column == int'(beat_column) && item.line == int'(beat_line) && item.row == int'(beat_row),
              $sformatf("beat expected at %0d column %0d line %0d row %0d, seen column %0d line %0d row %0d",
                        item.stamp, item.column, item.line, item.row, beat_column, beat_line, beat_row));
      end
    end else if (expected_beats.size() != 0 && expected_beats[0].stamp <= cycle) begin
      check(1'b0, $sformatf("beat missing, expected at %0d", expected_beats[0].stamp));
      void'(expected_beats.pop_front());
    end

    match_event(EventAbandon, row_abandon, int'(abandon_row), 0, 0);
    match_event(EventWindow, window_row_start, int'(window_upper_row), int'(window_lower_row), int'(window_floor));
    match_event(EventDone, swath_done, 0, 0, 0);
    match_event(EventDiscard, lines_discarded, int'(lines_discarded_count), 0, 0);

    if (expected_busy.exists(cycle)) begin
      if (busy !== expected_busy[cycle]) begin
        check(1'b0, $sformatf("busy %0b, expected %0b", busy, expected_busy[cycle]));
      end
      expected_busy.delete(cycle);
    end

    seen_errors += int'(marker_error);
    seen_discards += lines_discarded ? int'(lines_discarded_count) : 0;
    seen_swaths += int'(swath_done);
    seen_windows += int'(window_row_start);
    seen_abandons += int'(row_abandon);
  end

  // Bank port monitor: a read is granted exactly when no read-modify-write takes a port, and a write is presented
  // in the cycle of a line-0 sum or two cycles after a later line's sum.
  bit         sum_valid_1 = 1'b0;
  bit         sum_valid_2 = 1'b0;
  logic [3:0] sum_line_1;
  logic [3:0] sum_line_2;
  logic [5:0] sum_column_1;
  logic [5:0] sum_column_2;
  int         grants_refused = 0;

  always @(negedge clk) begin
    bit expected_grant;
    bit expected_write;
    #2;
    expected_grant = read_request && !sum_valid && !(sum_valid_2 && sum_line_2 != 4'd0);
    if (rst === 1'b0) begin
      if (read_grant !== expected_grant) begin
        check(1'b0, $sformatf("read_grant %0b, expected %0b", read_grant, expected_grant));
      end
      if (read_request && !read_grant) begin
        grants_refused++;
      end
      expected_write = (sum_valid && sum_line == 4'd0) || (sum_valid_2 && sum_line_2 != 4'd0);
      if (write_done !== expected_write) begin
        check(1'b0, $sformatf("write_done %0b, expected %0b", write_done, expected_write));
      end
      if (write_done) begin
        check(write_bank == sum_row[0] && write_row == sum_row && write_line == sum_line
              && write_column == (sum_valid ? sum_column : sum_column_2), "write event fields");
        seen_writes++;
      end
    end
    sum_valid_2 = sum_valid_1;
    sum_line_2 = sum_line_1;
    sum_column_2 = sum_column_1;
    sum_valid_1 = (sum_valid === 1'b1);
    sum_line_1 = sum_line;
    sum_column_1 = sum_column;
  end

  // SRAM clocks
  // The macros run on the bank's gated clock, so each cycle in which an SRAM is enabled must also reach it as an
  // edge of its own clock pin, and the gate must hold back edges where no SRAM is enabled.
  logic [5:0] sram_enable;
  logic [5:0] sram_clock;
  int         enabled_cycles [6];
  int         clocked_accesses [6];
  int         clock_edges = 0;
  int         gated_edges = 0;

  assign sram_enable = {u_block_bank.u_bank1_sram2.enable, u_block_bank.u_bank1_sram1.enable,
                        u_block_bank.u_bank1_sram0.enable, u_block_bank.u_bank0_sram2.enable,
                        u_block_bank.u_bank0_sram1.enable, u_block_bank.u_bank0_sram0.enable};
  assign sram_clock = {u_block_bank.u_bank1_sram2.clk, u_block_bank.u_bank1_sram1.clk,
                       u_block_bank.u_bank1_sram0.clk, u_block_bank.u_bank0_sram2.clk,
                       u_block_bank.u_bank0_sram1.clk, u_block_bank.u_bank0_sram0.clk};

  always @(posedge clk) begin
    if (rst === 1'b0) begin
      clock_edges++;
      for (int sram = 0; sram < 6; sram++) begin
        enabled_cycles[sram] += int'(sram_enable[sram] === 1'b1);
      end
    end
  end

  for (genvar sram = 0; sram < 6; sram++) begin : g_sram_clock
    always @(posedge sram_clock[sram]) begin
      if (rst === 1'b0) begin
        clocked_accesses[sram] += int'(sram_enable[sram] === 1'b1);
        if (sram == 0) begin
          gated_edges++;
        end
      end
    end
  end

  // Block-sum readback through the combiner port
  int rows_checked = 0;

  int mismatch_reports = 0;

  function automatic int compare_column(input block_check_t entry, input int column, input logic [587:0] word);
    int mismatches = 0;
    for (int field = 0; field < 21; field++) begin
      if (longint'(word[28 * field +: 28]) != entry.sums[column][field]) begin
        mismatches++;
        mismatch_reports++;
        if (mismatch_reports <= 10) begin
          $display("row %0d bank %0d column %0d field %0d: read %0d, expected %0d", entry.row, entry.bank, column,
                   field, word[28 * field +: 28], entry.sums[column][field]);
        end
      end
    end
    return mismatches;
  endfunction

  // Reads go out back to back with random pauses, so that requests meet both cycles of a read-modify-write.
  task automatic read_back(input block_check_t entry);
    int column = 0;
    int pending = -1;
    int mismatches = 0;
    while (column < 64 || pending >= 0) begin
      @(negedge clk);
      if (pending >= 0) begin
        mismatches += compare_column(entry, pending, (entry.bank != 0) ? read_data_bank1 : read_data_bank0);
        pending = -1;
      end
      if (column < 64 && $urandom_range(3) != 0) begin
        read_request = 1'b1;
        read_column = 6'(column);
        #1;
        if (read_grant === 1'b1) begin
          pending = column;
          column++;
        end
      end else begin
        read_request = 1'b0;
      end
    end
    read_request = 1'b0;
    check(mismatches == 0, $sformatf("block sums of row %0d in bank %0d", entry.row, entry.bank));
    rows_checked++;
  endtask

  initial begin
    forever begin
      @(negedge clk);
      if (block_checks.size() != 0 && block_checks[0].ready <= cycle) begin
        block_check_t entry;
        entry = block_checks.pop_front();
        reader_busy = 1'b1;
        read_back(entry);
        reader_busy = 1'b0;
      end
    end
  end

  // Scenario
  int seed = 1;

  function automatic void set_config(input bit enable, input logic [31:0] floor);
    push_command(CommandConfig, enable, floor);
  endfunction

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    void'($urandom(seed));
    wrong_expectation = $test$plusargs("wrong_expectation");
    wrong_done = 1'b0;
    model_reset();

    // Reset with swath starts at the three ignored edges, so the rest of that line is stray
    set_config(1'b1, 32'h3F80_0000);
    push_command(CommandReset, 1'b0, '0);
    send_line(1'b0, 1'b0, 10, -1, -1, 0, DataRandom);
    idle(20);

    // A line with no swath open, then a long line
    send_line(1'b1, 1'b0, 512, -1, -1, 0, DataRandom);
    idle(14);
    send_line(1'b1, 1'b0, 520, -1, -1, 0, DataRandom);
    idle(15);

    // Beats that break two or three rules at once
    push_beat(1'b1, 1'b0, 1'b1, 1'b1, make_data(DataRandom));
    send_line(1'b1, 1'b0, 512, -1, -1, 0, DataRandom);
    push_beat(1'b1, 1'b0, 1'b1, 1'b1, make_data(DataRandom));
    send_line(1'b1, 1'b0, 40, 0, -1, 0, DataRandom);
    send_line(1'b1, 1'b0, 512, -1, -1, 0, DataRandom);
    idle(15);

    // Swath A: a full-scale block row, wrong markers, a long line, and a cut-off row at the end
    send_line(1'b1, 1'b1, 512, -1, -1, 0, DataRandom);
    send_lines(2, DataRandom, 0);
    send_line(1'b1, 1'b0, 512, -1, -1, 20, DataRandom);
    idle(14);
    send_lines(12, DataRandom, 0);
    set_config(1'b1, 32'h4000_0000);
    send_line(1'b1, 1'b0, 512, 100, -1, 0, DataMaximum);
    idle(15);
    send_line(1'b1, 1'b0, 512, -1, 200, 0, DataMaximum);
    send_lines(14, DataMaximum, 0);
    send_line(1'b1, 1'b0, 512, -1, -1, 0, DataRandom);
    send_line(1'b1, 1'b0, 530, -1, -1, 0, DataRandom);
    send_lines(2, DataSmall, 5);
    send_line(1'b1, 1'b0, 512, 511, -1, 0, DataRandom);
    idle(30);

    // Swath B: 34 lines, ended by the start of swath C
    set_config(1'b1, 32'h3E80_0000);
    idle(5);
    send_line(1'b1, 1'b1, 512, -1, -1, 0, DataRandom);
    send_lines(33, DataRandom, 2);
    set_config(1'b1, 32'h4110_0000);
    idle(6);

    // Swath C: a block row, then a short last line in the next one, just after its window row was announced
    send_line(1'b1, 1'b1, 512, -1, -1, 0, DataRandom);
    send_lines(30, DataRandom, 0);
    send_line(1'b1, 1'b0, 300, -1, -1, 0, DataRandom);
    send_lines(2, DataRandom, 0);
    idle(20);

    // Swath D with ENABLE low: every line is discarded
    set_config(1'b0, 32'h4110_0000);
    idle(5);
    send_line(1'b1, 1'b1, 512, -1, -1, 0, DataRandom);
    send_lines(1, DataRandom, 0);
    send_line(1'b1, 1'b0, 512, 511, -1, 0, DataRandom);
    idle(10);
    send_line(1'b1, 1'b0, 512, -1, -1, 0, DataRandom);
    set_config(1'b1, 32'h4110_0000);
    idle(10);

    // Swath E, cut by a reset; swath F starts at the fourth edge after it
    send_line(1'b1, 1'b1, 512, -1, -1, 0, DataRandom);
    send_lines(4, DataRandom, 0);
    send_line(1'b1, 1'b0, 200, -1, -1, 0, DataRandom);
    push_command(CommandDrain, 1'b0, '0);
    set_config(1'b1, 32'h3F00_0000);
    push_command(CommandReset, 1'b0, '0);
    send_line(1'b1, 1'b1, 512, -1, -1, 0, DataRandom);
    send_lines(30, DataRandom, 0);
    send_line(1'b1, 1'b0, 512, 511, -1, 0, DataRandom);

    // Swath G right behind F: one block row and a cut-off line
    set_config(1'b1, 32'h3F40_0000);
    send_line(1'b1, 1'b1, 512, -1, -1, 0, DataRandom);
    send_lines(15, DataRandom, 10);
    send_line(1'b1, 1'b0, 512, 511, -1, 0, DataRandom);

    // Swath H: exactly one block row, ended without a cut by the start of swath I
    set_config(1'b1, 32'h3FC0_0000);
    idle(15);
    send_line(1'b1, 1'b1, 512, -1, -1, 0, DataRandom);
    send_lines(15, DataRandom, 0);

    // Swath I: three lines and a short fourth, cut by the start of swath J with a wrong end on it
    send_line(1'b1, 1'b1, 512, -1, -1, 0, DataRandom);
    send_lines(2, DataRandom, 0);
    send_line(1'b1, 1'b0, 100, -1, -1, 0, DataRandom);
    send_line(1'b1, 1'b1, 512, 0, -1, 0, DataRandom);
    send_line(1'b1, 1'b0, 512, 511, -1, 0, DataRandom);
    push_command(CommandDrain, 1'b0, '0);

    play_commands();

    // Totals
    check(seen_errors == expected_errors,
          $sformatf("marker errors %0d, expected %0d", seen_errors, expected_errors));
    check(seen_discards == expected_discards,
          $sformatf("discarded lines %0d, expected %0d", seen_discards, expected_discards));
    check(seen_swaths == expected_swaths, $sformatf("swaths %0d, expected %0d", seen_swaths, expected_swaths));
    check(seen_windows == expected_windows,
          $sformatf("window rows %0d, expected %0d", seen_windows, expected_windows));
    check(seen_abandons == expected_abandons,
          $sformatf("row abandons %0d, expected %0d", seen_abandons, expected_abandons));
    check(seen_writes == expected_writes, $sformatf("writes %0d, expected %0d", seen_writes, expected_writes));
    check(expected_beats.size() == 0, "beat stream complete");
    check(rows_checked == expected_rows && rows_checked == 9,
          $sformatf("block rows read back %0d, expected %0d of 9", rows_checked, expected_rows));
    check(grants_refused != 0, "reads refused for a read-modify-write");
    for (int sram = 0; sram < 6; sram++) begin
      check(enabled_cycles[sram] != 0 && clocked_accesses[sram] == enabled_cycles[sram],
            $sformatf("SRAM %0d clocked in %0d of its %0d enabled cycles", sram, clocked_accesses[sram],
                      enabled_cycles[sram]));
    end
    check(gated_edges < clock_edges, $sformatf("SRAM clock gated, %0d of %0d edges passed", gated_edges, clock_edges));

    $display("marker errors %0d, discarded lines %0d, swaths %0d, window rows %0d, row abandons %0d, writes %0d",
             seen_errors, seen_discards, seen_swaths, seen_windows, seen_abandons, seen_writes);
    $display("SRAM clock edges %0d of %0d, enabled cycles and clocked accesses %0d %0d, %0d %0d, %0d %0d", gated_edges,
             clock_edges, enabled_cycles[0], clocked_accesses[0], enabled_cycles[3], clocked_accesses[3],
             enabled_cycles[5], clocked_accesses[5]);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "front-end testbench failed");
    end
    $finish;
  end

endmodule
