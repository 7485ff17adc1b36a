// Register block: AHB-Lite subordinate on hclk, event counters on pix_clk, and both crossings between them
//
// The bus side answers every word transfer with zero wait states and takes writes in the data phase, so a read in
// the next transfer sees the new value. The configuration pair crosses to pix_clk and the counters with busy cross
// back, each through a four-phase handshake that repeats continuously. A reset of either side first brings both
// sides' handshakes to idle through the reset link, and only then does the next transfer start.
module glm_ahb_regs (
  // AHB-Lite
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  // pix_clk side
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        marker_error,
  input  logic        swath_done,
  input  logic        lines_discarded,
  input  logic [4:0]  lines_discarded_count,
  input  logic        window_done,
  input  logic        flat_done,
  input  logic        window_dropped,
  input  logic [5:0]  dropped_count,
  input  logic        busy,
  output logic        cfg_enable,
  output logic [31:0] cfg_floor
);

  // ID: the block's name in the upper three bytes, and the version byte, which metal sets (glm_version_pair)
  localparam logic [31:0] ID_VALUE = 32'h474C4D02;
  localparam logic [31:0] FLOOR_RESET = 32'h3F800000;

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_PIVOT_FLOOR = 10'h002;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'h003;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'h004;
  localparam logic [9:0] WORD_STATUS = 10'h005;
  localparam logic [9:0] WORD_SWATHS = 10'h008;
  localparam logic [9:0] WORD_LINES_DISCARDED = 10'h009;
  localparam logic [9:0] WORD_MARKER_ERRORS = 10'h00A;
  localparam logic [9:0] WORD_WINDOWS_DONE = 10'h00B;
  localparam logic [9:0] WORD_WINDOWS_DROPPED = 10'h00C;
  localparam logic [9:0] WORD_FLAT_WINDOWS = 10'h00D;

  logic [7:0]  version;
  logic        bus_reset;
  logic        transfer_valid;
  logic        size_ok;
  logic        write_phase;
  logic        read_phase;
  logic [9:0]  phase_word;
  logic        error_first;
  logic        error_second;
  logic        write_ctrl;
  logic        write_floor;

  logic        ctrl_enable;
  logic [31:0] pivot_floor;
  logic [5:0]  irq_enable;
  logic [5:0]  irq_status;
  logic [5:0]  irq_set;
  logic [5:0]  irq_clear;
  logic [31:0] read_value;

  logic        bus_hold;
  logic        bus_seen;
  logic        bus_link_reset;
  logic        pix_hold;
  logic        pix_seen;
  logic        pix_link_reset;

  logic        config_request;
  logic [32:0] config_transfer;
  logic        config_load;
  logic        config_done;
  logic        config_acknowledge;
  logic        config_dirty;
  logic        config_in_flight;
  logic        config_pending;
  logic        config_pending_last;
  logic        config_not_reset;
  logic [32:0] config_in_force;

  logic        busy_sampled;
  logic        busy_pix;
  logic [95:0] pix_counts;
  logic        counter_request;
  logic [96:0] counter_transfer;
  logic        counter_acknowledge;
  logic        counter_capture;
  logic [96:0] counter_copy;
  logic        first_copy;

  assign bus_reset = ~hresetn;

  // Address phase
  assign transfer_valid = hsel & htrans[1] & hready;
  assign size_ok = (hsize == 3'b010);

  always_ff @(posedge hclk) begin
    if (bus_reset) begin
      write_phase <= 1'b0;
      read_phase <= 1'b0;
      phase_word <= '0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      write_phase <= transfer_valid & size_ok & hwrite;
      read_phase <= transfer_valid & size_ok & ~hwrite;
      error_first <= transfer_valid & ~size_ok;
      error_second <= error_first;
      if (transfer_valid) begin
        phase_word <= haddr[11:2];
      end
    end
  end

  // An error holds hreadyout low in its first cycle, so hready is low there and no address phase is taken.
  assign hreadyout = ~error_first;
  assign hresp = error_first | error_second;

  // Register writes
  assign write_ctrl = write_phase & (phase_word == WORD_CTRL);
  assign write_floor = write_phase & (phase_word == WORD_PIVOT_FLOOR);

  always_ff @(posedge hclk) begin
    if (bus_reset) begin
      ctrl_enable <= 1'b0;
      pivot_floor <= FLOOR_RESET;
      irq_enable <= '0;
    end else begin
      if (write_ctrl) begin
        ctrl_enable <= hwdata[0];
      end
      if (write_floor) begin
        pivot_floor <= hwdata;
      end
      if (write_phase && phase_word == WORD_IRQ_ENABLE) begin
        irq_enable <= hwdata[5:0];
      end
    end
  end

  // Interrupt status, a set wins over a clear
  assign irq_clear = (write_phase && phase_word == WORD_IRQ_STATUS) ? hwdata[5:0] : 6'b000000;

  always_comb begin
    irq_set = 6'b000000;
    if (counter_capture && !first_copy) begin
      irq_set[0] = (counter_transfer[15:0] != counter_copy[15:0]);
      irq_set[1] = (counter_transfer[79:64] != counter_copy[79:64]);
      irq_set[2] = (counter_transfer[47:32] != counter_copy[47:32]);
      irq_set[3] = (counter_transfer[31:16] != counter_copy[31:16]);
      irq_set[4] = (counter_transfer[95:80] != counter_copy[95:80]);
    end
    // CONFIG_DONE: the edge after the one at which CONFIG_PENDING fell
    irq_set[5] = config_pending_last & ~config_pending;
  end

  always_ff @(posedge hclk) begin
    if (bus_reset) begin
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq <= |(irq_status & irq_enable);
    end
  end

  // The first counter copy after hresetn only loads the copies.
  always_ff @(posedge hclk) begin
    if (bus_reset) begin
      first_copy <= 1'b1;
    end else if (counter_capture) begin
      first_copy <= 1'b0;
    end
  end

  // Version byte, one tie pair a bit, so that a change of metal alone sets another version
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_version
    glm_version_pair #(
      .VALUE (ID_VALUE[bit_index])
    ) u_pair (
      .value (version[bit_index])
    );
  end

  // Read data
  always_comb begin
    read_value = '0;
    case (phase_word)
      WORD_ID: read_value = {ID_VALUE[31:8], version};
      WORD_CTRL: read_value = {31'b0, ctrl_enable};
      WORD_PIVOT_FLOOR: read_value = pivot_floor;
      WORD_IRQ_ENABLE: read_value = {26'b0, irq_enable};
      WORD_IRQ_STATUS: read_value = {26'b0, irq_status};
      WORD_STATUS: read_value = {30'b0, config_pending, counter_copy[96]};
      WORD_SWATHS: read_value = {16'b0, counter_copy[15:0]};
      WORD_LINES_DISCARDED: read_value = {16'b0, counter_copy[31:16]};
      WORD_MARKER_ERRORS: read_value = {16'b0, counter_copy[47:32]};
      WORD_WINDOWS_DONE: read_value = {16'b0, counter_copy[63:48]};
      WORD_WINDOWS_DROPPED: read_value = {16'b0, counter_copy[79:64]};
      WORD_FLAT_WINDOWS: read_value = {16'b0, counter_copy[95:80]};
      default: read_value = '0;
    endcase
  end

  assign hrdata = read_phase ? read_value : 32'b0;

  // Reset link
  glm_regs_link u_bus_link (
    .clk         (hclk),
    .reset       (bus_reset),
    .remote_hold (pix_hold),
    .remote_seen (pix_seen),
    .hold        (bus_hold),
    .seen        (bus_seen),
    .link_reset  (bus_link_reset)
  );

  glm_regs_link u_pix_link (
    .clk         (clk),
    .reset       (rst),
    .remote_hold (bus_hold),
    .remote_seen (bus_seen),
    .hold        (pix_hold),
    .seen        (pix_seen),
    .link_reset  (pix_link_reset)
  );

  // Configuration crossing
  glm_regs_sender #(
    .WIDTH (33)
  ) u_config_sender (
    .clk         (hclk),
    .reset       (bus_reset),
    .link_reset  (bus_link_reset),
    .data        ({ctrl_enable, pivot_floor}),
    .acknowledge (config_acknowledge),
    .request     (config_request),
    .transfer    (config_transfer),
    .load        (config_load),
    .done        (config_done)
  );

  glm_regs_receiver #(
    .WIDTH       (33),
    .RESET_VALUE ({1'b0, FLOOR_RESET})
  ) u_config_receiver (
    .clk         (clk),
    .reset       (rst),
    .link_reset  (pix_link_reset),
    .request     (config_request),
    .transfer    (config_transfer),
    .acknowledge (config_acknowledge),
    .capture     (),
    .captured    (config_in_force)
  );

  assign cfg_enable = config_in_force[32];
  assign cfg_floor = config_in_force[31:0];

  // Configuration pending
  // A pix_clk reset puts the reset pair back in force there, so a written pair that differs from it is sent again
  // and counts as pending until it arrives.
  assign config_not_reset = ctrl_enable | (pivot_floor != FLOOR_RESET);

  always_ff @(posedge hclk) begin
    if (bus_reset) begin
      config_dirty <= 1'b0;
      config_in_flight <= 1'b0;
    end else begin
      if (write_ctrl || write_floor || (bus_seen && config_not_reset)) begin
        config_dirty <= 1'b1;
      end else if (config_load) begin
        config_dirty <= 1'b0;
      end
      if (config_load) begin
        config_in_flight <= config_dirty | config_in_flight;
      end else if (config_done) begin
        config_in_flight <= 1'b0;
      end
    end
  end

  // CONFIG_PENDING as STATUS reads it, and its value one hclk edge before, whose fall sets IRQ_STATUS.CONFIG_DONE
  assign config_pending = config_dirty | config_in_flight;

  always_ff @(posedge hclk) begin
    if (bus_reset) begin
      config_pending_last <= 1'b0;
    end else begin
      config_pending_last <= config_pending;
    end
  end

  // Counters and busy
  // busy takes two stages, so that each copy holds busy and the counters as of the same input cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_sampled <= 1'b0;
      busy_pix <= 1'b0;
    end else begin
      busy_sampled <= busy;
      busy_pix <= busy_sampled;
    end
  end

  glm_regs_counters u_counters (
    .clk                   (clk),
    .rst                   (rst),
    .test_enable           (test_enable),
    .marker_error          (marker_error),
    .swath_done            (swath_done),
    .lines_discarded       (lines_discarded),
    .lines_discarded_count (lines_discarded_count),
    .window_done           (window_done),
    .flat_done             (flat_done),
    .window_dropped        (window_dropped),
    .dropped_count         (dropped_count),
    .counts                (pix_counts)
  );

  // Counter crossing
  glm_regs_sender #(
    .WIDTH (97)
  ) u_counter_sender (
    .clk         (clk),
    .reset       (rst),
    .link_reset  (pix_link_reset),
    .data        ({busy_pix, pix_counts}),
    .acknowledge (counter_acknowledge),
    .request     (counter_request),
    .transfer    (counter_transfer),
    .load        (),
    .done        ()
  );

  glm_regs_receiver #(
    .WIDTH       (97),
    .RESET_VALUE ('0)
  ) u_counter_receiver (
    .clk         (hclk),
    .reset       (bus_reset),
    .link_reset  (bus_link_reset),
    .request     (counter_request),
    .transfer    (counter_transfer),
    .acknowledge (counter_acknowledge),
    .capture     (counter_capture),
    .captured    (counter_copy)
  );

endmodule
