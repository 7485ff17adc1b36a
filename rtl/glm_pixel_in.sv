// Pixel input: boundary registers, marker rules, line and block-row counting
// We register the pins, decide each beat against the swath and line state in the next cycle, and register the
// beat stream and the events behind that decision, two cycles after the pins. The swath takes its configuration
// at its pix_swath_start beat. A beat can break up to three marker rules at once, so the errors go into a small
// backlog that gives one marker_error pulse a cycle.
module glm_pixel_in (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         pix_valid,
  input  logic [119:0] pix_data,
  input  logic         pix_line_start,
  input  logic         pix_swath_start,
  input  logic         pix_swath_end,
  input  logic         cfg_enable,
  input  logic [31:0]  cfg_floor,
  output logic         beat_valid,
  output logic [119:0] beat_data,
  output logic         beat_first,
  output logic         beat_last,
  output logic [5:0]   beat_column,
  output logic [3:0]   beat_line,
  output logic [3:0]   beat_row,
  output logic         row_abandon,
  output logic [3:0]   abandon_row,
  output logic         window_row_start,
  output logic [3:0]   window_upper_row,
  output logic [3:0]   window_lower_row,
  output logic [31:0]  window_floor,
  output logic         marker_error,
  output logic         swath_done,
  output logic         lines_discarded,
  output logic [4:0]   lines_discarded_count,
  output logic         busy
);

  localparam int LastBeat = 511;

  logic         in_valid;
  logic [119:0] in_data;
  logic         in_line_start;
  logic         in_swath_start;
  logic         in_lone_swath_start;
  logic         in_swath_end;
  logic         in_floor_load;

  logic         swath_active;
  logic         swath_ignored;
  logic         line_open;
  logic [8:0]   beat_count;
  logic [3:0]   line_in_row;
  logic [3:0]   row_sequence;
  logic         row_complete_in_swath;
  logic         stray_reported;
  logic [31:0]  swath_floor;
  logic [5:0]   error_backlog;

  logic         gated_clk;

  // Boundary registers
  // The markers are qualified by pix_valid on their way in, which takes a gate level off the decode below.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_line_start <= 1'b0;
      in_swath_start <= 1'b0;
      in_lone_swath_start <= 1'b0;
      in_swath_end <= 1'b0;
      in_floor_load <= 1'b0;
    end else begin
      in_valid <= pix_valid;
      in_line_start <= pix_valid & pix_line_start;
      in_swath_start <= pix_valid & pix_line_start & pix_swath_start;
      in_lone_swath_start <= pix_valid & ~pix_line_start & pix_swath_start;
      in_swath_end <= pix_valid & pix_swath_end;
      in_floor_load <= pix_valid & pix_line_start & pix_swath_start;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= pix_data;
  end

  // Beat decode
  logic line_start;
  logic swath_start;
  logic continue_beat;
  logic stray_beat;
  logic line_closing;
  logic short_line;
  logic swath_open;

  assign line_start = in_line_start;
  assign swath_start = in_swath_start;
  assign continue_beat = in_valid & ~in_line_start & line_open;
  assign stray_beat = in_valid & ~in_line_start & ~line_open;
  assign line_closing = continue_beat & (beat_count == 9'(LastBeat));
  assign short_line = line_start & line_open;
  assign swath_open = swath_active | swath_ignored;

  // Swath ends and abandons
  logic proper_end;
  logic handover_end;
  logic active_end;
  logic abandon_active;
  logic cut_off;
  logic row_closing;

  assign proper_end = line_closing & in_swath_end & swath_open;
  assign handover_end = swath_start & ~line_open & swath_open;
  assign active_end = swath_active & (proper_end | handover_end);
  assign abandon_active = short_line & swath_active;
  assign row_closing = line_closing & swath_active & (line_in_row == 4'd15);
  assign cut_off = active_end & (proper_end ? (line_in_row != 4'd15) : (line_in_row != 4'd0));

  // Lines kept or discarded
  logic new_swath_active;
  logic next_line_active;
  logic line_discard;
  logic beat_taken;
  logic window_start;
  logic [4:0] row_discard_count;
  logic [4:0] discard_count;

  assign new_swath_active = swath_start & cfg_enable;
  assign next_line_active = line_start & ~swath_start & swath_active & ~line_open;
  assign line_discard = line_start & ~new_swath_active & ~next_line_active;
  assign beat_taken = new_swath_active | next_line_active | (continue_beat & swath_active);
  assign window_start = next_line_active & (line_in_row == 4'd15) & row_complete_in_swath;

  // An abandon drops the short line with the rest of its row, and a proper end counts the line that closes now.
  always_comb begin
    row_discard_count = 5'd0;
    if (abandon_active | (cut_off & proper_end)) begin
      row_discard_count = {1'b0, line_in_row} + 5'd1;
    end else if (cut_off) begin
      row_discard_count = {1'b0, line_in_row};
    end
  end

  assign discard_count = row_discard_count + {4'd0, line_discard};

  // Marker errors of this beat
  logic rule_swath_alone;
  logic rule_stray;
  logic rule_end;
  logic [1:0] error_count;
  logic [1:0] new_errors;
  logic [6:0] error_total;

  assign rule_swath_alone = in_lone_swath_start;
  assign rule_stray = stray_beat & ~stray_reported;
  assign rule_end = in_swath_end & ~proper_end;
  assign error_count = 2'(rule_swath_alone) + 2'(short_line) + 2'(rule_stray) + 2'(rule_end);
  assign error_total = {1'b0, error_backlog} + {5'd0, new_errors};

  // Beat position
  logic [8:0] beat_index;
  logic [3:0] line_index;

  assign beat_index = line_start ? 9'd0 : beat_count;
  assign line_index = swath_start ? 4'd0 : line_in_row;

  // Work gate
  glm_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid | rst),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Swath and line state
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      swath_active <= 1'b0;
      swath_ignored <= 1'b0;
      line_open <= 1'b0;
      beat_count <= 9'd0;
      line_in_row <= 4'd0;
      row_sequence <= 4'd0;
      row_complete_in_swath <= 1'b0;
      stray_reported <= 1'b0;
    end else begin
      if (swath_start) begin
        swath_active <= cfg_enable;
        swath_ignored <= ~cfg_enable;
      end else if (short_line | proper_end) begin
        swath_active <= 1'b0;
        swath_ignored <= 1'b0;
      end

      if (line_start) begin
        line_open <= 1'b1;
        beat_count <= 9'd1;
      end else if (continue_beat) begin
        line_open <= ~line_closing;
        beat_count <= beat_count + 9'd1;
      end

      if (swath_start) begin
        line_in_row <= 4'd0;
      end else if (line_closing & swath_active) begin
        line_in_row <= line_in_row + 4'd1;
      end

      if (row_closing) begin
        row_sequence <= row_sequence + 4'd1;
      end

      if (swath_start) begin
        row_complete_in_swath <= 1'b0;
      end else if (row_closing) begin
        row_complete_in_swath <= 1'b1;
      end

      if (line_closing) begin
        stray_reported <= 1'b0;
      end else if (stray_beat) begin
        stray_reported <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (in_floor_load) begin
      swath_floor <= cfg_floor;
    end
  end

  // Beat stream and event fields
  always_ff @(posedge gated_clk) begin
    beat_data <= in_data;
    beat_first <= (beat_index[2:0] == 3'd0);
    beat_last <= (beat_index[2:0] == 3'd7);
    beat_column <= beat_index[8:3];
    beat_line <= line_index;
    beat_row <= row_sequence;
    abandon_row <= row_sequence;
    lines_discarded_count <= discard_count;
  end

  // The window fields are loaded on every beat and read only with window_row_start, to keep a 40-bit enable off
  // the decode.
  always_ff @(posedge gated_clk) begin
    window_upper_row <= row_sequence - 4'd1;
    window_lower_row <= row_sequence;
    window_floor <= swath_floor;
  end

  assign busy = swath_active | swath_ignored;

  // Pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      row_abandon <= 1'b0;
      window_row_start <= 1'b0;
      swath_done <= 1'b0;
      lines_discarded <= 1'b0;
      marker_error <= 1'b0;
      new_errors <= 2'd0;
      error_backlog <= 6'd0;
    end else begin
      new_errors <= error_count;
      beat_valid <= beat_taken;
      row_abandon <= abandon_active | cut_off;
      window_row_start <= window_start;
      swath_done <= active_end;
      lines_discarded <= (discard_count != 5'd0);
      marker_error <= (error_total != 7'd0);
      // The backlog saturates at 63, which only a long run of beats with several errors each can reach.
      if (error_total > 7'd64) begin
        error_backlog <= 6'd63;
      end else if (error_total != 7'd0) begin
        error_backlog <= 6'(error_total - 7'd1);
      end
    end
  end

endmodule
