// Window controller and combiner
// A window row is armed by window_row_start and read one block column at a time from both banks, each column
// once the lower block row's last line has written it and, for a new window, once a solver credit is free.
// The deadline monitor drops the rest of a row whose next column has been overwritten in either bank. Each read
// gives a vertical pair, and three lanes then form the 24 values of a window over eight beats, which shift into
// window_values, so the combiner takes a new window every eight cycles.
module glm_window_comb #(
  parameter int CREDITS = 9
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic         window_row_start,
  input  logic [3:0]   window_upper_row,
  input  logic [3:0]   window_lower_row,
  input  logic [31:0]  window_row_floor,
  input  logic         row_abandon,
  input  logic [3:0]   abandon_row,

  input  logic         write_done,
  input  logic         write_bank,
  input  logic [5:0]   write_column,
  input  logic [3:0]   write_row,
  input  logic [3:0]   write_line,

  output logic         read_request,
  output logic [5:0]   read_column,
  input  logic         read_grant,
  input  logic [587:0] read_data_bank0,
  input  logic [587:0] read_data_bank1,

  output logic         window_valid,
  output logic [767:0] window_values,
  output logic [5:0]   window_column,
  output logic [31:0]  window_floor,
  input  logic         set_free,
  output logic         window_dropped,
  output logic [5:0]   dropped_count,

  output logic         busy
);

  localparam int CREDIT_WIDTH = $clog2(CREDITS + 1);
  localparam int BEATS = 8;

  // Operands of value v, taken by lane v mod 3 in beat v div 3. Operand indexes 0 to 5 are the channels R0 to
  // T2, 6 is zero and 7 is 1024.
  localparam int SUM_FIELD [24] = '{0, 1, 3, 2, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14,
                                     15, 16, 17, 18, 19, 20, 18, 19, 20};
  localparam int X_OPERAND [24] = '{0, 1, 1, 2, 2, 2, 0, 0, 0, 1, 1, 1, 2, 2, 2,
                                     6, 6, 6, 6, 6, 6, 0, 1, 2};
  localparam int Y_OPERAND [24] = '{0, 0, 1, 0, 1, 2, 3, 4, 5, 3, 4, 5, 3, 4, 5,
                                     6, 6, 6, 6, 6, 6, 7, 7, 7};

  // Row state
  logic                    row_active;
  logic [3:0]              upper_row;
  logic [3:0]              lower_row;
  logic [31:0]             row_floor;
  logic [6:0]              next_column;
  logic [6:0]              written_columns;
  logic [1:0]              mark_valid;
  logic [5:0]              mark [2];
  logic [CREDIT_WIDTH-1:0] credits;
  logic [2:0]              pace_count;

  // Bank writes against the rows being read
  logic [3:0] monitor_upper;
  logic [3:0] monitor_lower;
  logic [3:0] write_owner;
  logic       foreign_write;
  logic       lower_write;

  always_comb begin
    monitor_upper = window_row_start ? window_upper_row : upper_row;
    monitor_lower = window_row_start ? window_lower_row : lower_row;
    write_owner = (write_bank == monitor_upper[0]) ? monitor_upper : monitor_lower;
    foreign_write = write_done && (write_row != write_owner);
    lower_write = write_done && (write_row == monitor_lower) && (write_line == 4'd15);
  end

  // Deadline check of the next column
  logic [5:0] low_column;
  logic       overwritten;
  logic       overwrite_now;
  logic       abandon_hit;
  logic       granted;
  logic [6:0] column_after;
  logic       row_end;
  logic [6:0] remaining;
  logic       drop;
  logic       refund;
  logic       take;

  always_comb begin
    low_column = (next_column <= 7'd1) ? 6'd0 : next_column[5:0];
    overwritten = row_active && ((mark_valid[0] && (mark[0] >= low_column)) ||
                                 (mark_valid[1] && (mark[1] >= low_column)));
    overwrite_now = foreign_write && (write_column >= low_column);
    abandon_hit = row_active && row_abandon && (abandon_row == lower_row);
    granted = read_request && read_grant;
    column_after = next_column + {6'b0, granted};
    row_end = row_active && (overwritten || abandon_hit || window_row_start);
    remaining = (column_after <= 7'd1) ? 7'd63 : 7'd64 - column_after;
    drop = row_end && (remaining != 7'd0);
    refund = row_end && (column_after == 7'd1);
    take = granted && (next_column != 7'd1);
  end

  // Row control
  always_ff @(posedge clk) begin
    if (rst) begin
      row_active <= 1'b0;
      upper_row <= 4'd0;
      lower_row <= 4'd0;
      next_column <= 7'd0;
    end else if (window_row_start) begin
      row_active <= 1'b1;
      upper_row <= window_upper_row;
      lower_row <= window_lower_row;
      next_column <= 7'd0;
    end else if (row_end) begin
      row_active <= 1'b0;
    end else if (granted) begin
      next_column <= column_after;
      if (next_column == 7'd63) begin
        row_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window_row_start) begin
      row_floor <= window_row_floor;
    end
  end

  // Written columns of the lower row's last line
  always_ff @(posedge clk) begin
    if (rst) begin
      written_columns <= 7'd0;
    end else if (window_row_start) begin
      written_columns <= lower_write ? {1'b0, write_column} + 7'd1 : 7'd0;
    end else if (lower_write && ({1'b0, write_column} >= written_columns)) begin
      written_columns <= {1'b0, write_column} + 7'd1;
    end
  end

  // Deadline monitor, one mark per bank
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst) begin
        mark_valid[b] <= 1'b0;
        mark[b] <= 6'd0;
      end else if (window_row_start) begin
        mark_valid[b] <= foreign_write && (write_bank == 1'(b));
        mark[b] <= write_column;
      end else if (foreign_write && (write_bank == 1'(b)) && (!mark_valid[b] || (write_column > mark[b]))) begin
        mark_valid[b] <= 1'b1;
        mark[b] <= write_column;
      end
    end
  end

  // Credits
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDIT_WIDTH'(CREDITS);
    end else begin
      credits <= credits - CREDIT_WIDTH'(take) + CREDIT_WIDTH'(set_free) + CREDIT_WIDTH'(refund);
    end
  end

  // Read request, one cycle ahead. The check uses this cycle's bank write as well, so a granted read never
  // sees a column that was overwritten before it.
  logic request_candidate;

  always_comb begin
    request_candidate = row_active &&
                        (next_column < written_columns) &&
                        ((next_column == 7'd1) || (credits != '0)) &&
                        (pace_count == 3'd0);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_request <= 1'b0;
      pace_count <= 3'd0;
    end else begin
      read_request <= request_candidate && !granted && !window_row_start && !abandon_hit &&
                      !overwritten && !overwrite_now;
      if (granted && (next_column != 7'd0)) begin
        pace_count <= 3'(BEATS - 2);
      end else if (pace_count != 3'd0) begin
        pace_count <= pace_count - 3'd1;
      end
    end
  end

  assign read_column = next_column[5:0];

  // Drop report
  always_ff @(posedge clk) begin
    if (rst) begin
      window_dropped <= 1'b0;
      dropped_count <= 6'd0;
    end else begin
      window_dropped <= drop;
      dropped_count <= remaining[5:0];
    end
  end

  // Read return and window sequencing
  logic       read_returning;
  logic       window_read;
  logic [5:0] read_window;
  logic [31:0] read_floor;
  logic [7:0] beat;
  logic       operand_valid;
  logic       operand_last;
  logic       product_valid;
  logic       product_last;
  logic       difference_valid;
  logic       difference_last;
  logic       count_valid;
  logic       count_last;
  logic       normal_valid;
  logic       normal_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_returning <= 1'b0;
      window_read <= 1'b0;
      beat <= 8'd0;
      operand_valid <= 1'b0;
      operand_last <= 1'b0;
      product_valid <= 1'b0;
      product_last <= 1'b0;
      difference_valid <= 1'b0;
      difference_last <= 1'b0;
      count_valid <= 1'b0;
      count_last <= 1'b0;
      normal_valid <= 1'b0;
      normal_last <= 1'b0;
      window_valid <= 1'b0;
    end else begin
      read_returning <= granted;
      window_read <= granted && (next_column != 7'd0);
      beat <= {beat[6:0], window_read};
      operand_valid <= |beat;
      operand_last <= beat[7];
      product_valid <= operand_valid;
      product_last <= operand_last;
      difference_valid <= product_valid;
      difference_last <= product_last;
      count_valid <= difference_valid;
      count_last <= difference_last;
      normal_valid <= count_valid;
      normal_last <= count_last;
      window_valid <= normal_valid && normal_last;
    end
  end

  always_ff @(posedge clk) begin
    if (granted) begin
      read_window <= (next_column == 7'd0) ? 6'd0 : 6'(next_column - 7'd1);
      read_floor <= row_floor;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= row_active || read_request || read_returning || (|beat) || operand_valid || product_valid ||
              difference_valid || count_valid || normal_valid || window_valid;
    end
  end

  // Clock gates of the datapath
  logic pair_clk;
  logic lane_clk;
  logic values_clk;

  glm_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (read_returning || rst),
    .test_enable (test_enable),
    .gated_clk   (pair_clk)
  );

  glm_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      ((|beat) || operand_valid || product_valid || difference_valid || count_valid || rst),
    .test_enable (test_enable),
    .gated_clk   (lane_clk)
  );

  glm_clock_gate u_values_gate (
    .clk         (clk),
    .enable      (normal_valid || rst),
    .test_enable (test_enable),
    .gated_clk   (values_clk)
  );

  // Vertical pairs, new and held
  logic [28:0] pair_product [15];
  logic [18:0] pair_channel [6];
  logic [28:0] held_product [15];
  logic [18:0] held_channel [6];
  logic [5:0]  sweep_column;
  logic [31:0] sweep_floor;

  always_ff @(posedge pair_clk) begin
    for (int f = 0; f < 15; f++) begin
      held_product[f] <= pair_product[f];
      pair_product[f] <= {1'b0, read_data_bank0[28*f +: 28]} + {1'b0, read_data_bank1[28*f +: 28]};
    end
    for (int j = 0; j < 6; j++) begin
      held_channel[j] <= pair_channel[j];
      pair_channel[j] <= {1'b0, read_data_bank0[28*(15+j) +: 18]} + {1'b0, read_data_bank1[28*(15+j) +: 18]};
    end
    sweep_column <= read_window;
    sweep_floor <= read_floor;
  end

  always_ff @(posedge clk) begin
    if (beat[7]) begin
      window_column <= sweep_column;
      window_floor <= sweep_floor;
    end
  end

  // Field and operand views
  logic [28:0] held_field [21];
  logic [28:0] pair_field [21];
  logic [18:0] held_operand [8];
  logic [18:0] pair_operand [8];

  always_comb begin
    for (int f = 0; f < 15; f++) begin
      held_field[f] = held_product[f];
      pair_field[f] = pair_product[f];
    end
    for (int j = 0; j < 6; j++) begin
      held_field[15+j] = {10'b0, held_channel[j]};
      pair_field[15+j] = {10'b0, pair_channel[j]};
      held_operand[j] = held_channel[j];
      pair_operand[j] = pair_channel[j];
    end
    held_operand[6] = 19'd0;
    pair_operand[6] = 19'd0;
    held_operand[7] = 19'd0;
    pair_operand[7] = 19'd1024;
  end

  // Lanes: operand select and window sums, then the lane pipeline
  logic [95:0] beat_values;

  for (genvar lane = 0; lane < 3; lane++) begin : g_lane
    logic [28:0] sum_held;
    logic [28:0] sum_pair;
    logic [18:0] x_held;
    logic [18:0] x_pair;
    logic [18:0] y_held;
    logic [18:0] y_pair;
    logic [29:0] operand_sum;
    logic [19:0] operand_x;
    logic [19:0] operand_y;
    logic        operand_scale;

    always_comb begin
      sum_held = '0;
      sum_pair = '0;
      x_held = '0;
      x_pair = '0;
      y_held = '0;
      y_pair = '0;
      for (int j = 0; j < BEATS; j++) begin
        if (beat[j]) begin
          sum_held = sum_held | held_field[SUM_FIELD[3*j+lane]];
          sum_pair = sum_pair | pair_field[SUM_FIELD[3*j+lane]];
          x_held = x_held | held_operand[X_OPERAND[3*j+lane]];
          x_pair = x_pair | pair_operand[X_OPERAND[3*j+lane]];
          y_held = y_held | held_operand[Y_OPERAND[3*j+lane]];
          y_pair = y_pair | pair_operand[Y_OPERAND[3*j+lane]];
        end
      end
    end

    always_ff @(posedge lane_clk) begin
      operand_sum <= {1'b0, sum_held} + {1'b0, sum_pair};
      operand_x <= {1'b0, x_held} + {1'b0, x_pair};
      operand_y <= {1'b0, y_held} + {1'b0, y_pair};
      operand_scale <= (beat[7:5] != 3'b000);
    end

    glm_comb_lane u_lane (
      .clk           (lane_clk),
      .operand_sum   (operand_sum),
      .operand_x     (operand_x),
      .operand_y     (operand_y),
      .operand_scale (operand_scale),
      .value         (beat_values[32*lane +: 32])
    );
  end

  // Window values, one beat of three values per shift, value 0 ending lowest
  always_ff @(posedge values_clk) begin
    window_values <= {beat_values, window_values[767:96]};
  end

  // A request already excludes every overwrite that it could meet
  assert property (@(posedge clk) disable iff (rst) read_request |-> row_active && !overwritten);

  // Off while rst is high or still unknown before the first reset
  assert property (@(posedge clk) disable iff (rst !== 1'b0) credits <= CREDIT_WIDTH'(CREDITS));

endmodule
