// Solver: CONTEXTS contexts of WINDOWS register sets each, fed by the window combiner one window at a time.
// An arriving window goes into a free set of the context with the most free sets, chosen a cycle ahead, and
// its place is queued in arrival order. The window at the head of the queue leaves as three beats once its
// context has finished it, and its set is then freed with a set_free pulse. The contexts share one reciprocal
// unit, granted to one context a cycle in turn among those that ask.
module glm_solver #(
  parameter int CONTEXTS = 3,
  parameter int WINDOWS = 3
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic         window_valid,
  input  logic [767:0] window_values,
  input  logic [5:0]   window_column,
  input  logic [31:0]  window_floor,
  output logic         set_free,

  output logic         result_valid,
  input  logic         result_ready,
  output logic [127:0] result_data,
  output logic [1:0]   result_channel,
  output logic [5:0]   result_window,
  output logic         result_last,
  output logic         result_flat,

  output logic         busy
);

  localparam int SET_BITS = (WINDOWS > 1) ? $clog2(WINDOWS) : 1;
  localparam int CONTEXT_BITS = (CONTEXTS > 1) ? $clog2(CONTEXTS) : 1;
  localparam int SETS = CONTEXTS * WINDOWS;
  localparam logic [5:0] LAST_COLUMN = 6'd62;
  localparam int RECIP_TAG_BITS = SET_BITS + 2;

  // Clock gate of the shared registers
  logic any_occupied;
  logic gated_clk;

  glm_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (any_occupied | result_valid | window_valid | rst),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Set occupancy
  logic [SETS-1:0]         occupied;
  logic [SETS-1:0]         occupied_next;
  logic [SETS-1:0]         load_mask;
  logic [SETS-1:0]         release_mask;
  logic [SETS-1:0]         target;
  logic [SETS-1:0]         choice;
  logic                    release_set;
  logic [CONTEXT_BITS-1:0] head_context;
  logic [SET_BITS-1:0]     head_set;

  assign any_occupied = |occupied;

  always_comb begin
    load_mask = '0;
    release_mask = '0;
    if (window_valid) begin
      load_mask = target;
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int s = 0; s < WINDOWS; s++) begin
        if (release_set && head_context == CONTEXT_BITS'(c) && head_set == SET_BITS'(s)) begin
          release_mask[c*WINDOWS+s] = 1'b1;
        end
      end
    end
    occupied_next = (occupied & ~release_mask) | load_mask;
  end

  // Target for the next window
  // We choose it from the next occupancy and register it, so that an arriving window finds its set in a
  // register. The reset value is the choice for an empty solver, because the clock is gated off after reset.
  always_comb begin
    int best_free;
    int best_context;
    int free_sets;
    best_free = 0;
    best_context = 0;
    for (int c = 0; c < CONTEXTS; c++) begin
      free_sets = 0;
      for (int s = 0; s < WINDOWS; s++) begin
        if (!occupied_next[c*WINDOWS+s]) begin
          free_sets = free_sets + 1;
        end
      end
      if (free_sets > best_free) begin
        best_free = free_sets;
        best_context = c;
      end
    end
    choice = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int s = WINDOWS - 1; s >= 0; s--) begin
        if (best_context == c && !occupied_next[c*WINDOWS+s]) begin
          choice = '0;
          choice[c*WINDOWS+s] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      occupied <= '0;
      target <= SETS'(1);
    end else begin
      occupied <= occupied_next;
      target <= choice;
    end
  end

  // Contexts
  logic [WINDOWS-1:0] context_finished [CONTEXTS];
  logic [127:0]       context_data [CONTEXTS];
  logic               context_flat [CONTEXTS];
  logic [1:0]         beat;

  logic [CONTEXTS-1:0]       recip_request;
  logic [CONTEXTS-1:0]       recip_granted;
  logic [CONTEXTS-1:0]       recip_in_valid;
  logic [31:0]               recip_x [CONTEXTS];
  logic [RECIP_TAG_BITS-1:0] recip_in_tag [CONTEXTS];
  logic                      recip_out_valid;
  logic [31:0]               recip_result;
  logic [CONTEXT_BITS-1:0]   recip_out_context;
  logic [RECIP_TAG_BITS-1:0] recip_out_tag;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    glm_solver_ctx #(
      .WINDOWS (WINDOWS)
    ) u_context (
      .clk          (clk),
      .rst          (rst),
      .test_enable  (test_enable),
      .active       ((|occupied[c*WINDOWS+:WINDOWS]) | window_valid),
      .load_enable  (target[c*WINDOWS+:WINDOWS]),
      .load_valid   (window_valid),
      .load_values  (window_values),
      .load_floor   (window_floor),
      .set_finished (context_finished[c]),
      .read_set     (head_set),
      .read_channel (beat),
      .read_data    (context_data[c]),
      .read_flat    (context_flat[c]),
      .recip_request   (recip_request[c]),
      .recip_granted   (recip_granted[c]),
      .recip_in_valid  (recip_in_valid[c]),
      .recip_x         (recip_x[c]),
      .recip_in_tag    (recip_in_tag[c]),
      .recip_out_valid (recip_out_valid && recip_out_context == CONTEXT_BITS'(c)),
      .recip_result    (recip_result),
      .recip_out_tag   (recip_out_tag)
    );
  end

  // Shared reciprocal
  // A grant reaches the context's select stage in the cycle of the request, so the operand enters the unit two
  // cycles later, as with a unit of its own, and the context's count of finished reciprocals stays exact. The
  // turn passes to the next context after each grant.
  logic [CONTEXT_BITS-1:0]                recip_turn;
  logic                                   shared_in_valid;
  logic [31:0]                            shared_x;
  logic [CONTEXT_BITS+RECIP_TAG_BITS-1:0] shared_in_tag;
  logic [CONTEXT_BITS+RECIP_TAG_BITS-1:0] shared_out_tag;

  function automatic int recip_rank(input int c, input logic [CONTEXT_BITS-1:0] turn);
    return (c >= int'(turn)) ? c - int'(turn) : c + CONTEXTS - int'(turn);
  endfunction

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      recip_granted[c] = recip_request[c];
      for (int d = 0; d < CONTEXTS; d++) begin
        if (d != c && recip_request[d] && recip_rank(d, recip_turn) < recip_rank(c, recip_turn)) begin
          recip_granted[c] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      recip_turn <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (recip_granted[c]) begin
          recip_turn <= (c == CONTEXTS - 1) ? '0 : CONTEXT_BITS'(c + 1);
        end
      end
    end
  end

  always_comb begin
    shared_in_valid = |recip_in_valid;
    shared_x = '0;
    shared_in_tag = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (recip_in_valid[c]) begin
        shared_x = shared_x | recip_x[c];
        shared_in_tag = shared_in_tag | {CONTEXT_BITS'(c), recip_in_tag[c]};
      end
    end
  end

  glm_fp_recip #(
    .TAG_WIDTH (CONTEXT_BITS + RECIP_TAG_BITS)
  ) u_recip (
    .clk       (gated_clk),
    .rst       (rst),
    .in_valid  (shared_in_valid),
    .x         (shared_x),
    .in_tag    (shared_in_tag),
    .out_valid (recip_out_valid),
    .result    (recip_result),
    .out_tag   (shared_out_tag)
  );

  assign {recip_out_context, recip_out_tag} = shared_out_tag;

  // At most one context sends an operand in a cycle
  assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(recip_in_valid));

  // Arrival order
  // The queue shifts toward entry 0 on every release, so the head window is always a register.
  logic [CONTEXT_BITS-1:0] queue_context [SETS];
  logic [SET_BITS-1:0]     queue_set [SETS];
  logic [5:0]              queue_column [SETS];
  logic [SETS-1:0]         queue_valid;
  logic [CONTEXT_BITS-1:0] target_context;
  logic [SET_BITS-1:0]     target_set;
  logic                    head_finished;
  logic                    head_flat;
  logic [127:0]            head_data;
  logic                    beat_move;

  assign head_context = queue_context[0];
  assign head_set = queue_set[0];

  always_comb begin
    head_finished = 1'b0;
    head_flat = 1'b0;
    head_data = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (head_context == CONTEXT_BITS'(c)) begin
        for (int s = 0; s < WINDOWS; s++) begin
          if (head_set == SET_BITS'(s)) begin
            head_finished = queue_valid[0] && context_finished[c][s];
          end
        end
        head_flat = context_flat[c];
        head_data = context_data[c];
      end
    end
  end

  assign beat_move = head_finished && (!result_valid || result_ready);
  assign release_set = beat_move && beat == 2'd2;

  always_comb begin
    target_context = '0;
    target_set = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int s = 0; s < WINDOWS; s++) begin
        if (target[c*WINDOWS+s]) begin
          target_context = CONTEXT_BITS'(c);
          target_set = SET_BITS'(s);
        end
      end
    end
  end

  // Queue moves
  logic [SETS-1:0] shifted_valid;
  logic [SETS-1:0] push_slot;

  always_comb begin
    for (int i = 0; i < SETS; i++) begin
      if (!release_set) begin
        shifted_valid[i] = queue_valid[i];
      end else if (i < SETS - 1) begin
        shifted_valid[i] = queue_valid[(i+1)%SETS];
      end else begin
        shifted_valid[i] = 1'b0;
      end
    end
    for (int i = 0; i < SETS; i++) begin
      push_slot[i] = window_valid && !shifted_valid[i] && (i == 0 || shifted_valid[(i+SETS-1)%SETS]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      queue_valid <= '0;
      for (int i = 0; i < SETS; i++) begin
        queue_context[i] <= '0;
        queue_set[i] <= '0;
      end
    end else begin
      queue_valid <= shifted_valid | push_slot;
      for (int i = 0; i < SETS; i++) begin
        if (push_slot[i]) begin
          queue_context[i] <= target_context;
          queue_set[i] <= target_set;
        end else if (release_set && i < SETS - 1) begin
          queue_context[i] <= queue_context[(i+1)%SETS];
          queue_set[i] <= queue_set[(i+1)%SETS];
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < SETS; i++) begin
      if (push_slot[i]) begin
        queue_column[i] <= window_column;
      end else if (release_set && i < SETS - 1) begin
        queue_column[i] <= queue_column[(i+1)%SETS];
      end
    end
  end

  // Result beats
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      beat <= '0;
      result_valid <= 1'b0;
      result_channel <= '0;
      result_window <= '0;
      result_last <= 1'b0;
      result_flat <= 1'b0;
      set_free <= 1'b0;
      busy <= 1'b0;
    end else begin
      if (beat_move) begin
        beat <= (beat == 2'd2) ? 2'd0 : beat + 2'd1;
        result_valid <= 1'b1;
        result_channel <= beat;
        result_window <= queue_column[0];
        result_last <= beat == 2'd2 && queue_column[0] == LAST_COLUMN;
        result_flat <= head_flat;
      end else if (result_ready) begin
        result_valid <= 1'b0;
      end
      set_free <= release_set;
      busy <= (|occupied_next) || beat_move || (result_valid && !result_ready);
    end
  end

  // The data register follows the head whenever the output can move, finished or not, which keeps the
  // finished flag off its wide enable. Only result_valid qualifies it.
  always_ff @(posedge gated_clk) begin
    if (!result_valid || result_ready) begin
      result_data <= head_data;
    end
  end

  // The combiner sends a window only against a credit, so a free set always exists.
  assert property (@(posedge clk) disable iff (rst) window_valid |-> (target & ~occupied) != '0);

endmodule
