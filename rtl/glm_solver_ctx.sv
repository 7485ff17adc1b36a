// One solver context: a fused unit and WINDOWS register sets, one window per set, with a share of the solver's
// reciprocal unit. Each set runs the fixed sequence as an in-order program of 30 fused operations beside an
// in-order stream of 3 reciprocals, and every cycle the scoreboard issues the next fused operation of the oldest
// set whose operands are ready, and likewise one reciprocal once the solver grants the context the reciprocal
// unit. Because both units have fixed latencies, a result is counted as done a cycle before it leaves the unit,
// and the operand read takes it from the unit's output.
module glm_solver_ctx #(
  parameter int WINDOWS = 3,
  localparam int SET_BITS = (WINDOWS > 1) ? $clog2(WINDOWS) : 1,
  localparam int RECIP_TAG_BITS = SET_BITS + 2
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_enable,
  input  logic                active,

  input  logic [WINDOWS-1:0]  load_enable,
  input  logic                load_valid,
  input  logic [767:0]        load_values,
  input  logic [31:0]         load_floor,

  output logic [WINDOWS-1:0]  set_finished,

  input  logic [SET_BITS-1:0] read_set,
  input  logic [1:0]          read_channel,
  output logic [127:0]        read_data,
  output logic                read_flat,

  output logic                      recip_request,
  input  logic                      recip_granted,
  output logic                      recip_in_valid,
  output logic [31:0]               recip_x,
  output logic [RECIP_TAG_BITS-1:0] recip_in_tag,
  input  logic                      recip_out_valid,
  input  logic [31:0]               recip_result,
  input  logic [RECIP_TAG_BITS-1:0] recip_out_tag
);

  import glm_fp_pkg::FUSED_LATENCY;
  import glm_fp_pkg::RECIP_LATENCY;

  // Register plan
  // A register is reused once its value is dead in program order. r1, r2 and r3 land in the registers of
  // C11, d2 and d3, whose only later reader is the reciprocal itself.
  localparam int REGISTERS = 26;
  localparam logic [4:0] ZERO = 5'd31;
  localparam logic [4:0] REG_C11_R1 = 5'd0;
  localparam logic [4:0] REG_C21_D2_R2 = 5'd1;
  localparam logic [4:0] REG_C22_L31 = 5'd2;
  localparam logic [4:0] REG_C31 = 5'd3;
  localparam logic [4:0] REG_C32_E32 = 5'd4;
  localparam logic [4:0] REG_C33_D3_R3 = 5'd5;
  localparam logic [4:0] REG_B1_U_X1 = 5'd6;
  localparam logic [4:0] REG_B2_Y2_X2 = 5'd9;
  localparam logic [4:0] REG_B3_Y3_X3 = 5'd12;
  localparam logic [4:0] REG_MR1 = 5'd15;
  localparam logic [4:0] REG_MR2 = 5'd16;
  localparam logic [4:0] REG_MR3 = 5'd17;
  localparam logic [4:0] REG_MT_O = 5'd18;
  localparam logic [4:0] REG_FLAT_OFFSET = 5'd21;
  localparam logic [4:0] REG_L21 = 5'd24;
  localparam logic [4:0] REG_L32 = 5'd25;
  localparam int LOADED = 24;

  localparam int FUSED_OPS = 30;
  localparam logic [4:0] LAST_OP = 5'd29;
  localparam logic [4:0] IDLE_PC = 5'd30;
  localparam logic [1:0] RECIP_IDLE = 2'd3;
  localparam int FUSED_TAG_BITS = SET_BITS + 6;

  typedef struct packed {
    logic [4:0] dest;
    logic [4:0] a;
    logic [4:0] b;
    logic [4:0] c;
    logic [4:0] d;
    logic [4:0] e;
    logic       negate_b;
    logic       negate_d;
  } fused_op_t;

  // Fused program
  // The channel steps go channel 0, 1, 2 for each step, so that the three chains overlap in the unit.
  // The factors of each product, and the two products, are ordered so that each operand port reads from as few
  // registers as it can, since the fused unit's sum does not depend on their order. Reciprocals are read through
  // port c alone, where they are forwarded from the reciprocal unit.
  function automatic fused_op_t program_op(input logic [4:0] pc);
    fused_op_t op;
    logic [4:0] k;
    op = '{dest: ZERO, a: ZERO, b: ZERO, c: ZERO, d: ZERO, e: ZERO, negate_b: 1'b0, negate_d: 1'b0};
    k = 5'd0;
    if (pc >= 5'd4 && pc <= 5'd6) begin
      k = pc - 5'd4;
    end else if (pc >= 5'd9) begin
      k = (pc - 5'd9) % 5'd3;
    end
    if (pc == 5'd0) begin
      // l21 = C21*r1
      op.dest = REG_L21;
      op.b = REG_C21_D2_R2;
      op.c = REG_C11_R1;
    end else if (pc == 5'd1) begin
      // d2 = C22 - l21*C21
      op.dest = REG_C21_D2_R2;
      op.a = REG_C22_L31;
      op.b = REG_L21;
      op.negate_b = 1'b1;
      op.c = REG_C21_D2_R2;
    end else if (pc == 5'd2) begin
      // e32 = C32 - l21*C31
      op.dest = REG_C32_E32;
      op.a = REG_C32_E32;
      op.b = REG_C31;
      op.negate_b = 1'b1;
      op.c = REG_L21;
    end else if (pc == 5'd3) begin
      // l31 = C31*r1
      op.dest = REG_C22_L31;
      op.b = REG_C31;
      op.c = REG_C11_R1;
    end else if (pc <= 5'd6) begin
      // y2 = B2k - l21*B1k
      op.dest = REG_B2_Y2_X2 + k;
      op.a = REG_B2_Y2_X2 + k;
      op.b = REG_B1_U_X1 + k;
      op.negate_b = 1'b1;
      op.c = REG_L21;
    end else if (pc == 5'd7) begin
      // l32 = e32*r2
      op.dest = REG_L32;
      op.b = REG_C32_E32;
      op.c = REG_C21_D2_R2;
    end else if (pc == 5'd8) begin
      // d3 = C33 - l31*C31 - l32*e32
      op.dest = REG_C33_D3_R3;
      op.a = REG_C33_D3_R3;
      op.b = REG_C31;
      op.negate_b = 1'b1;
      op.c = REG_C22_L31;
      op.d = REG_L32;
      op.negate_d = 1'b1;
      op.e = REG_C32_E32;
    end else if (pc <= 5'd11) begin
      // y3 = B3k - l31*B1k - l32*y2
      op.dest = REG_B3_Y3_X3 + k;
      op.a = REG_B3_Y3_X3 + k;
      op.b = REG_B1_U_X1 + k;
      op.negate_b = 1'b1;
      op.c = REG_C22_L31;
      op.d = REG_L32;
      op.negate_d = 1'b1;
      op.e = REG_B2_Y2_X2 + k;
    end else if (pc <= 5'd14) begin
      // x3 = y3*r3
      op.dest = REG_B3_Y3_X3 + k;
      op.b = REG_B3_Y3_X3 + k;
      op.c = REG_C33_D3_R3;
    end else if (pc <= 5'd17) begin
      // x2 = y2*r2 - l32*x3
      op.dest = REG_B2_Y2_X2 + k;
      op.b = REG_B2_Y2_X2 + k;
      op.c = REG_C21_D2_R2;
      op.d = REG_L32;
      op.negate_d = 1'b1;
      op.e = REG_B3_Y3_X3 + k;
    end else if (pc <= 5'd20) begin
      // u = B1k*r1 - l21*x2
      op.dest = REG_B1_U_X1 + k;
      op.b = REG_B1_U_X1 + k;
      op.c = REG_C11_R1;
      op.d = REG_L21;
      op.negate_d = 1'b1;
      op.e = REG_B2_Y2_X2 + k;
    end else if (pc <= 5'd23) begin
      // x1 = u - l31*x3
      op.dest = REG_B1_U_X1 + k;
      op.a = REG_B1_U_X1 + k;
      op.b = REG_B3_Y3_X3 + k;
      op.negate_b = 1'b1;
      op.c = REG_C22_L31;
    end else if (pc <= 5'd26) begin
      // o = mTk - x1*mR1 - x2*mR2
      op.dest = REG_MT_O + k;
      op.a = REG_MT_O + k;
      op.b = REG_B1_U_X1 + k;
      op.negate_b = 1'b1;
      op.c = REG_MR1;
      op.d = REG_MR2;
      op.negate_d = 1'b1;
      op.e = REG_B2_Y2_X2 + k;
    end else begin
      // o = o - x3*mR3
      op.dest = REG_MT_O + k;
      op.a = REG_MT_O + k;
      op.b = REG_B3_Y3_X3 + k;
      op.negate_b = 1'b1;
      op.c = REG_MR3;
    end
    return op;
  endfunction

  // Completed fused operations that the operation at pc waits for
  function automatic logic [4:0] fused_needed(input logic [4:0] pc);
    if (pc == 5'd0) begin
      return 5'd0;
    end else if (pc <= 5'd6) begin
      return 5'd1;
    end else if (pc == 5'd7) begin
      return 5'd3;
    end else if (pc <= 5'd11) begin
      return 5'd8;
    end else begin
      return pc - 5'd2;
    end
  endfunction

  // Completed reciprocals that the operation at pc waits for
  function automatic logic [1:0] recip_needed(input logic [4:0] pc);
    if (pc <= 5'd6) begin
      return 2'd1;
    end else if (pc <= 5'd11) begin
      return 2'd2;
    end else begin
      return 2'd3;
    end
  endfunction

  // Reciprocal stream: r1 from C11, r2 from d2 (op 1), r3 from d3 (op 8)
  function automatic logic [4:0] recip_register(input logic [1:0] index);
    if (index == 2'd0) begin
      return REG_C11_R1;
    end else if (index == 2'd1) begin
      return REG_C21_D2_R2;
    end else begin
      return REG_C33_D3_R3;
    end
  endfunction

  function automatic logic [4:0] recip_fused_needed(input logic [1:0] index);
    if (index == 2'd0) begin
      return 5'd0;
    end else if (index == 2'd1) begin
      return 5'd2;
    end else begin
      return 5'd9;
    end
  endfunction

  // Registers that each operand port and each write source can reach
  function automatic logic [REGISTERS-1:0] port_sources(input int port);
    logic [REGISTERS-1:0] mask;
    fused_op_t op;
    logic [4:0] source;
    mask = '0;
    for (int pc = 0; pc < FUSED_OPS; pc++) begin
      op = program_op(5'(pc));
      case (port)
        0: source = op.a;
        1: source = op.b;
        2: source = op.c;
        3: source = op.d;
        4: source = op.e;
        default: source = op.dest;
      endcase
      if (source != ZERO) begin
        mask[source] = 1'b1;
      end
    end
    return mask;
  endfunction

  function automatic logic [REGISTERS-1:0] recip_destinations();
    logic [REGISTERS-1:0] mask;
    mask = '0;
    for (int index = 0; index < 3; index++) begin
      mask[recip_register(2'(index))] = 1'b1;
    end
    return mask;
  endfunction

  localparam logic [REGISTERS-1:0] PORT_A = port_sources(0);
  localparam logic [REGISTERS-1:0] PORT_B = port_sources(1);
  localparam logic [REGISTERS-1:0] PORT_C = port_sources(2);
  localparam logic [REGISTERS-1:0] PORT_D = port_sources(3);
  localparam logic [REGISTERS-1:0] PORT_E = port_sources(4);
  localparam logic [REGISTERS-1:0] FUSED_DESTINATIONS = port_sources(5);
  localparam logic [REGISTERS-1:0] RECIP_DESTINATIONS = recip_destinations();

  // Floor as a magnitude that a positive normal pivot is compared with; a negative or NaN floor never trips
  function automatic logic [30:0] floor_of(input logic [31:0] value);
    if (value[31] || value[30:0] > 31'h7F800000) begin
      return '0;
    end else begin
      return value[30:0];
    end
  endfunction

  // Pivot check: not a positive normal number, or below the floor
  function automatic logic pivot_fails(input logic [31:0] value, input logic [30:0] floor_magnitude);
    logic positive_normal;
    positive_normal = !value[31] && value[30:23] != 8'd0 && value[30:23] != 8'd255;
    return !positive_normal || value[30:0] < floor_magnitude;
  endfunction

  // Clock gate
  logic gated_clk;

  glm_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active | rst),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Set state
  logic [31:0] register_file [WINDOWS][REGISTERS];
  logic [4:0]  fused_pc [WINDOWS];
  logic [4:0]  fused_count [WINDOWS];
  logic [1:0]  recip_pc [WINDOWS];
  logic [1:0]  recip_count [WINDOWS];
  logic [WINDOWS-1:0] older [WINDOWS];
  logic [WINDOWS-1:0] flat;
  logic [30:0] floor_magnitude [WINDOWS];

  // Select stage
  logic [WINDOWS-1:0] fused_ready;
  logic [WINDOWS-1:0] fused_grant;
  logic [WINDOWS-1:0] recip_ready;
  logic [WINDOWS-1:0] recip_grant;
  logic               fused_select_valid;
  logic [SET_BITS-1:0] fused_select_set;
  fused_op_t          fused_select_op;
  logic               fused_select_last;
  logic               recip_select_valid;
  logic [SET_BITS-1:0] recip_select_set;
  logic [1:0]         recip_select_index;

  always_comb begin
    for (int s = 0; s < WINDOWS; s++) begin
      fused_ready[s] = fused_pc[s] != IDLE_PC
                       && fused_count[s] >= fused_needed(fused_pc[s])
                       && recip_count[s] >= recip_needed(fused_pc[s]);
      recip_ready[s] = recip_pc[s] != RECIP_IDLE
                       && fused_count[s] >= recip_fused_needed(recip_pc[s]);
    end
    for (int s = 0; s < WINDOWS; s++) begin
      fused_grant[s] = fused_ready[s];
      recip_grant[s] = recip_ready[s] && recip_granted;
      for (int t = 0; t < WINDOWS; t++) begin
        if (t != s && older[t][s]) begin
          if (fused_ready[t]) begin
            fused_grant[s] = 1'b0;
          end
          if (recip_ready[t]) begin
            recip_grant[s] = 1'b0;
          end
        end
      end
    end
  end

  assign recip_request = |recip_ready;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      fused_select_valid <= 1'b0;
      fused_select_set <= '0;
      fused_select_op <= '0;
      fused_select_last <= 1'b0;
      recip_select_valid <= 1'b0;
      recip_select_set <= '0;
      recip_select_index <= '0;
    end else begin
      fused_select_valid <= |fused_grant;
      recip_select_valid <= |recip_grant;
      for (int s = 0; s < WINDOWS; s++) begin
        if (fused_grant[s]) begin
          fused_select_set <= SET_BITS'(s);
          fused_select_op <= program_op(fused_pc[s]);
          fused_select_last <= fused_pc[s] == LAST_OP;
        end
        if (recip_grant[s]) begin
          recip_select_set <= SET_BITS'(s);
          recip_select_index <= recip_pc[s];
        end
      end
    end
  end

  // Early completion
  // A result is counted as done FUSED_LATENCY - 1 cycles after its select stage, so that the dependent
  // operation reads it from the unit's output in the cycle it appears.
  logic                fused_wake_valid [FUSED_LATENCY-1];
  logic [SET_BITS-1:0] fused_wake_set [FUSED_LATENCY-1];
  logic                recip_wake_valid [RECIP_LATENCY-1];
  logic [SET_BITS-1:0] recip_wake_set [RECIP_LATENCY-1];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      for (int i = 0; i < FUSED_LATENCY - 1; i++) begin
        fused_wake_valid[i] <= 1'b0;
        fused_wake_set[i] <= '0;
      end
      for (int i = 0; i < RECIP_LATENCY - 1; i++) begin
        recip_wake_valid[i] <= 1'b0;
        recip_wake_set[i] <= '0;
      end
    end else begin
      fused_wake_valid[0] <= fused_select_valid;
      fused_wake_set[0] <= fused_select_set;
      for (int i = 1; i < FUSED_LATENCY - 1; i++) begin
        fused_wake_valid[i] <= fused_wake_valid[i-1];
        fused_wake_set[i] <= fused_wake_set[i-1];
      end
      recip_wake_valid[0] <= recip_select_valid;
      recip_wake_set[0] <= recip_select_set;
      for (int i = 1; i < RECIP_LATENCY - 1; i++) begin
        recip_wake_valid[i] <= recip_wake_valid[i-1];
        recip_wake_set[i] <= recip_wake_set[i-1];
      end
    end
  end

  // Sequencer state
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      for (int s = 0; s < WINDOWS; s++) begin
        fused_pc[s] <= IDLE_PC;
        fused_count[s] <= '0;
        recip_pc[s] <= RECIP_IDLE;
        recip_count[s] <= '0;
        for (int t = 0; t < WINDOWS; t++) begin
          older[s][t] <= s < t;
        end
      end
    end else begin
      for (int s = 0; s < WINDOWS; s++) begin
        if (load_valid && load_enable[s]) begin
          fused_pc[s] <= '0;
          fused_count[s] <= '0;
          recip_pc[s] <= '0;
          recip_count[s] <= '0;
          for (int t = 0; t < WINDOWS; t++) begin
            if (t != s) begin
              older[t][s] <= 1'b1;
              older[s][t] <= 1'b0;
            end
          end
        end else begin
          if (fused_grant[s]) begin
            fused_pc[s] <= fused_pc[s] + 5'd1;
          end
          if (fused_wake_valid[FUSED_LATENCY-2] && fused_wake_set[FUSED_LATENCY-2] == SET_BITS'(s)) begin
            fused_count[s] <= fused_count[s] + 5'd1;
          end
          if (recip_grant[s]) begin
            recip_pc[s] <= recip_pc[s] + 2'd1;
          end
          if (recip_wake_valid[RECIP_LATENCY-2] && recip_wake_set[RECIP_LATENCY-2] == SET_BITS'(s)) begin
            recip_count[s] <= recip_count[s] + 2'd1;
          end
        end
      end
    end
  end

  // Unit results
  logic                      fused_out_valid;
  logic [31:0]               fused_result;
  logic [FUSED_TAG_BITS-1:0] fused_out_tag;
  logic [SET_BITS-1:0]       fused_out_set;
  logic [4:0]                fused_out_dest;
  logic                      fused_out_last;
  logic [SET_BITS-1:0]       recip_out_set;
  logic [4:0]                recip_out_dest;

  assign {fused_out_set, fused_out_dest, fused_out_last} = fused_out_tag;
  assign recip_out_set = recip_out_tag[RECIP_TAG_BITS-1:2];
  assign recip_out_dest = recip_register(recip_out_tag[1:0]);

  // Operand read stage
  // Each port multiplexes only the registers that the program reads through it.
  // The select stage registers the decoded operation, so this stage starts from register indices.
  fused_op_t read_op;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;
  logic [31:0] operand_d;
  logic [31:0] operand_e;
  logic [31:0] operand_x;
  logic [4:0]  recip_source;

  function automatic logic fused_hit(input logic [SET_BITS-1:0] set, input logic [4:0] source);
    return fused_out_valid && fused_out_set == set && fused_out_dest == source;
  endfunction

  function automatic logic recip_hit(input logic [SET_BITS-1:0] set, input logic [4:0] source);
    return recip_out_valid && recip_out_set == set && recip_out_dest == source;
  endfunction

  assign read_op = fused_select_op;
  assign recip_source = recip_register(recip_select_index);

  always_comb begin
    operand_a = '0;
    operand_b = '0;
    operand_c = '0;
    operand_d = '0;
    operand_e = '0;
    operand_x = '0;
    for (int s = 0; s < WINDOWS; s++) begin
      for (int r = 0; r < REGISTERS; r++) begin
        if (PORT_A[r] && fused_select_set == SET_BITS'(s) && read_op.a == 5'(r)) begin
          operand_a = operand_a | register_file[s][r];
        end
        if (PORT_B[r] && fused_select_set == SET_BITS'(s) && read_op.b == 5'(r)) begin
          operand_b = operand_b | register_file[s][r];
        end
        if (PORT_C[r] && fused_select_set == SET_BITS'(s) && read_op.c == 5'(r)) begin
          operand_c = operand_c | register_file[s][r];
        end
        if (PORT_D[r] && fused_select_set == SET_BITS'(s) && read_op.d == 5'(r)) begin
          operand_d = operand_d | register_file[s][r];
        end
        if (PORT_E[r] && fused_select_set == SET_BITS'(s) && read_op.e == 5'(r)) begin
          operand_e = operand_e | register_file[s][r];
        end
        if (RECIP_DESTINATIONS[r] && recip_select_set == SET_BITS'(s) && recip_source == 5'(r)) begin
          operand_x = operand_x | register_file[s][r];
        end
      end
    end

    // Forwarding from the unit outputs
    if (fused_hit(fused_select_set, read_op.a)) begin
      operand_a = fused_result;
    end
    if (fused_hit(fused_select_set, read_op.b)) begin
      operand_b = fused_result;
    end
    if (fused_hit(fused_select_set, read_op.c)) begin
      operand_c = fused_result;
    end
    if (recip_hit(fused_select_set, read_op.c)) begin
      operand_c = recip_result;
    end
    if (fused_hit(fused_select_set, read_op.d)) begin
      operand_d = fused_result;
    end
    if (fused_hit(fused_select_set, read_op.e)) begin
      operand_e = fused_result;
    end
    if (fused_hit(recip_select_set, recip_source)) begin
      operand_x = fused_result;
    end
  end

  // Unit inputs
  logic                      fused_in_valid;
  logic [31:0]               fused_a;
  logic [31:0]               fused_b;
  logic [31:0]               fused_c;
  logic [31:0]               fused_d;
  logic [31:0]               fused_e;
  logic [FUSED_TAG_BITS-1:0] fused_in_tag;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      fused_in_valid <= 1'b0;
      recip_in_valid <= 1'b0;
    end else begin
      fused_in_valid <= fused_select_valid;
      recip_in_valid <= recip_select_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    fused_a <= operand_a;
    fused_b <= {operand_b[31] ^ read_op.negate_b, operand_b[30:0]};
    fused_c <= operand_c;
    fused_d <= {operand_d[31] ^ read_op.negate_d, operand_d[30:0]};
    fused_e <= operand_e;
    fused_in_tag <= {fused_select_set, read_op.dest, fused_select_last};
    recip_x <= operand_x;
    recip_in_tag <= {recip_select_set, recip_select_index};
  end

  glm_fp_fused #(
    .TAG_WIDTH (FUSED_TAG_BITS)
  ) u_fused (
    .clk       (gated_clk),
    .rst       (rst),
    .in_valid  (fused_in_valid),
    .a         (fused_a),
    .b         (fused_b),
    .c         (fused_c),
    .d         (fused_d),
    .e         (fused_e),
    .in_tag    (fused_in_tag),
    .out_valid (fused_out_valid),
    .result    (fused_result),
    .out_tag   (fused_out_tag)
  );

  // Register file writes
  // The free set that the parent has chosen for the next window samples load_values on every cycle, so that
  // the wide load does not wait for load_valid. load_valid then only starts the set's program.
  // Each word has its own clock gate, opened by its write, so that a word holds its value without a feedback
  // multiplexer on every bit and a word that is not written draws no clock.
  for (genvar s = 0; s < WINDOWS; s++) begin : g_set
    for (genvar r = 0; r < REGISTERS; r++) begin : g_register
      localparam bit LOADS = r < LOADED;
      localparam bit FUSED = FUSED_DESTINATIONS[r];
      localparam bit RECIP = RECIP_DESTINATIONS[r];

      logic [31:0] stored;
      logic [31:0] write_value;
      logic        load_write;
      logic        fused_write;
      logic        recip_write;
      logic        word_clk;

      assign load_write = LOADS && load_enable[s];
      assign fused_write = FUSED && fused_out_valid && fused_out_set == SET_BITS'(s) && fused_out_dest == 5'(r);
      assign recip_write = RECIP && recip_out_valid && recip_out_set == SET_BITS'(s) && recip_out_dest == 5'(r);

      // Load first, then the fused result, as the write priority
      if (LOADS && (FUSED || RECIP)) begin : g_loaded_and_computed
        assign write_value = load_write ? load_values[32*r+:32] : (FUSED && (fused_write || !RECIP)) ? fused_result
                                                                                                      : recip_result;
      end else if (LOADS) begin : g_loaded
        assign write_value = load_values[32*r+:32];
      end else if (FUSED && RECIP) begin : g_computed_both
        assign write_value = fused_write ? fused_result : recip_result;
      end else if (FUSED) begin : g_computed
        assign write_value = fused_result;
      end else begin : g_recip_only
        assign write_value = recip_result;
      end

      glm_clock_gate u_word_gate (
        .clk         (gated_clk),
        .enable      (load_write | fused_write | recip_write),
        .test_enable (test_enable),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        stored <= write_value;
      end

      assign register_file[s][r] = stored;
    end
  end

  // Flat rule and completion
  always_ff @(posedge gated_clk) begin
    for (int s = 0; s < WINDOWS; s++) begin
      if (load_enable[s]) begin
        floor_magnitude[s] <= floor_of(load_floor);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      flat <= '0;
      set_finished <= '0;
    end else begin
      for (int s = 0; s < WINDOWS; s++) begin
        if (load_valid && load_enable[s]) begin
          flat[s] <= pivot_fails(load_values[31:0], floor_of(load_floor));
          set_finished[s] <= 1'b0;
        end else if (fused_out_valid && fused_out_set == SET_BITS'(s)) begin
          if ((fused_out_dest == REG_C21_D2_R2 || fused_out_dest == REG_C33_D3_R3)
              && pivot_fails(fused_result, floor_magnitude[s])) begin
            flat[s] <= 1'b1;
          end
          if (fused_out_last) begin
            set_finished[s] <= 1'b1;
          end
        end
      end
    end
  end

  // Beat read
  // A flat window gives gain 1.0 on reference channel k, +0 on the others and its flat offset.
  always_comb begin
    read_data = '0;
    read_flat = 1'b0;
    for (int s = 0; s < WINDOWS; s++) begin
      for (int k = 0; k < 3; k++) begin
        if (read_set == SET_BITS'(s) && read_channel == 2'(k)) begin
          read_flat = flat[s];
          if (flat[s]) begin
            read_data[32*k+:32] = 32'h3F800000;
            read_data[127:96] = register_file[s][int'(REG_FLAT_OFFSET)+k];
          end else begin
            read_data = {register_file[s][int'(REG_MT_O)+k], register_file[s][int'(REG_B3_Y3_X3)+k],
                         register_file[s][int'(REG_B2_Y2_X2)+k], register_file[s][int'(REG_B1_U_X1)+k]};
          end
        end
      end
    end
  end

endmodule
