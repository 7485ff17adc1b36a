// Register block testbench
// We drive the AHB-Lite port and the counter pulses with two free-running clocks whose phase drifts, and keep our
// own model of the registers, the counters and IRQ_STATUS. Monitors check that every configuration pair and
// counter copy that crosses was once in force on the sending side, and that no capture edge comes near a change
// of the data being captured. The crossing tests run again with hclk faster than pix_clk and with both at 10 ns.

module glm_ahb_regs_tb;

  localparam int SKEW = 100;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_PIVOT_FLOOR = 12'h008;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h010;
  localparam logic [11:0] ADDRESS_STATUS = 12'h014;
  localparam logic [11:0] ADDRESS_SWATHS = 12'h020;
  localparam logic [11:0] ADDRESS_FLAT_WINDOWS = 12'h034;

  localparam logic [32:0] RESET_PAIR = {1'b0, 32'h3F80_0000};

  // Clocks with drifting phase, in ps
  // Setting 0 is the functional pair, setting 1 has hclk faster than pix_clk, and setting 2 is near the shift
  // period. Delays stay constant expressions, which Verilator needs.
  int   clock_setting = 0;
  int   hclk_half = 1253;
  int   pix_half = 500;
  logic hclk = 1'b0;
  logic pix_clk = 1'b0;

  always begin
    case (clock_setting)
      0: #1253;
      1: #550;
      default: #5003;
    endcase
    hclk = ~hclk;
  end

  initial begin
    #317;
    forever begin
      case (clock_setting)
        0: #500;
        1: #1150;
        default: #5000;
      endcase
      pix_clk = ~pix_clk;
    end
  end

  task automatic delay(input int amount);
    repeat (amount / 100) #100;
    repeat (amount % 100) #1;
  endtask

  // Design under test
  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic        other_wait = 1'b0;

  logic        rst = 1'b1;
  logic        marker_error = 1'b0;
  logic        swath_done = 1'b0;
  logic        lines_discarded = 1'b0;
  logic [4:0]  lines_discarded_count = '0;
  logic        window_done = 1'b0;
  logic        flat_done = 1'b0;
  logic        window_dropped = 1'b0;
  logic [5:0]  dropped_count = '0;
  logic        busy = 1'b0;
  logic        cfg_enable;
  logic [31:0] cfg_floor;

  // A single subordinate on the bus, or another one holding the bus in a wait state
  assign hready = hreadyout & ~other_wait;

  glm_ahb_regs dut (
    .hclk                  (hclk),
    .hresetn               (hresetn),
    .hsel                  (hsel),
    .haddr                 (haddr),
    .htrans                (htrans),
    .hwrite                (hwrite),
    .hsize                 (hsize),
    .hwdata                (hwdata),
    .hready                (hready),
    .hrdata                (hrdata),
    .hreadyout             (hreadyout),
    .hresp                 (hresp),
    .irq                   (irq),
    .clk                   (pix_clk),
    .rst                   (rst),
    .test_enable           (1'b0),
    .marker_error          (marker_error),
    .swath_done            (swath_done),
    .lines_discarded       (lines_discarded),
    .lines_discarded_count (lines_discarded_count),
    .window_done           (window_done),
    .flat_done             (flat_done),
    .window_dropped        (window_dropped),
    .dropped_count         (dropped_count),
    .busy                  (busy),
    .cfg_enable            (cfg_enable),
    .cfg_floor             (cfg_floor)
  );

  // Results
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 40) begin
        $display("FAIL at %0t: %s", $time, what);
      end
    end
  endfunction

  // Register model of the hclk side
  logic        model_enable = 1'b0;
  logic [31:0] model_floor = 32'h3F80_0000;
  logic [5:0]  model_irq_enable = '0;
  logic [5:0]  w1c_mask = '0;
  bit          allowed_pair [logic [32:0]];

  function automatic void note_pair();
    allowed_pair[{model_enable, model_floor}] = 1'b1;
  endfunction

  // Counter model of the pix_clk side, updated at the edges where the design samples its inputs
  logic [15:0] model_count [6];
  logic        model_busy = 1'b0;
  bit          allowed_copy [logic [96:0]];
  bit          record_copies = 1'b1;

  function automatic logic [96:0] model_snapshot();
    return {model_busy, model_count[5], model_count[4], model_count[3], model_count[2], model_count[1],
            model_count[0]};
  endfunction

  initial begin
    for (int i = 0; i < 6; i++) begin
      model_count[i] = '0;
    end
  end

  always @(posedge pix_clk) begin
    if (rst) begin
      for (int i = 0; i < 6; i++) begin
        model_count[i] = '0;
      end
      model_busy = 1'b0;
    end else begin
      if (swath_done) model_count[0] = model_count[0] + 16'd1;
      if (lines_discarded) model_count[1] = model_count[1] + 16'(lines_discarded_count);
      if (marker_error) model_count[2] = model_count[2] + 16'd1;
      if (window_done) model_count[3] = model_count[3] + 16'd1;
      if (window_dropped) model_count[4] = model_count[4] + 16'(dropped_count);
      if (flat_done) model_count[5] = model_count[5] + 16'd1;
      model_busy = busy;
    end
    if (record_copies) begin
      allowed_copy[model_snapshot()] = 1'b1;
    end
  end

  // Crossing monitors
  // A capture must come at least one receiving period after the last change of its transfer register, and the
  // register must not change within one receiving period after a capture. That is the bound that the constraints
  // put on the crossing paths.
  realtime config_change_time = -1.0e9;
  realtime config_capture_time = -1.0e9;
  realtime counter_change_time = -1.0e9;
  realtime counter_capture_time = -1.0e9;
  bit      config_capture_next = 1'b0;
  bit      counter_capture_next = 1'b0;
  int      config_captures = 0;
  int      counter_captures = 0;
  int      window_violations = 0;
  int      pair_violations = 0;
  int      copy_violations = 0;

  always @(dut.config_transfer) begin
    if ($realtime - config_capture_time < 2.0 * pix_half) begin
      window_violations++;
      $display("FAIL at %0t: configuration transfer changed %0t after a capture", $time,
               $realtime - config_capture_time);
    end
    config_change_time = $realtime;
  end

  always @(dut.counter_transfer) begin
    if ($realtime - counter_capture_time < 2.0 * hclk_half) begin
      window_violations++;
      $display("FAIL at %0t: counter transfer changed %0t after a capture", $time,
               $realtime - counter_capture_time);
    end
    counter_change_time = $realtime;
  end

  always @(negedge pix_clk) begin
    config_capture_next = dut.u_config_receiver.capture;
  end

  always @(posedge pix_clk) begin
    if (config_capture_next) begin
      config_captures++;
      config_capture_time = $realtime;
      if ($realtime - config_change_time < 2.0 * pix_half) begin
        window_violations++;
        $display("FAIL at %0t: configuration captured %0t after a change", $time,
                 $realtime - config_change_time);
      end
    end
  end

  always @(negedge hclk) begin
    counter_capture_next = dut.u_counter_receiver.capture;
  end

  always @(posedge hclk) begin
    if (counter_capture_next) begin
      counter_captures++;
      counter_capture_time = $realtime;
      if ($realtime - counter_change_time < 2.0 * hclk_half) begin
        window_violations++;
        $display("FAIL at %0t: counters captured %0t after a change", $time,
                 $realtime - counter_change_time);
      end
    end
  end

  // Reset link order
  // After a pix_clk reset the pix_clk side may leave its link reset only once the hclk side has seen the pix_clk
  // side's hold and then its release. bus_seen is sampled at the falling edge of hclk, half a period after it
  // moves.
  bit pix_link_pending = 1'b0;
  bit bus_saw_hold = 1'b0;
  bit bus_saw_release = 1'b0;
  int link_order_faults = 0;

  always @(posedge pix_clk) begin
    if (rst) begin
      pix_link_pending = 1'b1;
      bus_saw_hold = 1'b0;
      bus_saw_release = 1'b0;
    end
  end

  always @(negedge hclk) begin
    if (pix_link_pending) begin
      if (dut.bus_seen === 1'b1) begin
        bus_saw_hold = 1'b1;
      end else if (bus_saw_hold) begin
        bus_saw_release = 1'b1;
      end
    end
  end

  always @(negedge pix_clk) begin
    if (pix_link_pending && !rst && dut.pix_link_reset === 1'b0) begin
      if (!bus_saw_release) begin
        link_order_faults++;
        if (link_order_faults <= 5) begin
          $display("FAIL at %0t: pix_clk link reset fell before the hclk side saw %s", $time,
                   bus_saw_hold ? "the release of its hold" : "its hold");
        end
      end
      pix_link_pending = 1'b0;
    end
  end

  // Every pair in force on the pix_clk side was once the pair of the registers, or the reset pair.
  logic [32:0] previous_pair = RESET_PAIR;

  always @(negedge pix_clk) begin
    if ({cfg_enable, cfg_floor} !== previous_pair) begin
      if (!allowed_pair.exists({cfg_enable, cfg_floor}) && {cfg_enable, cfg_floor} !== RESET_PAIR) begin
        pair_violations++;
        $display("FAIL at %0t: pair %0d %08h was never written", $time, cfg_enable, cfg_floor);
      end
      previous_pair = {cfg_enable, cfg_floor};
    end
  end

  // Every counter copy was the counters' state at one pix_clk cycle.
  always @(dut.counter_copy) begin
    if (hresetn && !allowed_copy.exists(dut.counter_copy)) begin
      copy_violations++;
      $display("FAIL at %0t: counter copy %025h was never a coherent state", $time, dut.counter_copy);
    end
  end

  // Interrupt model
  // A bit is set at the edge where its counter's copy changes, unless that edge takes the first copy after hresetn.
  // CONFIG_DONE is set at the edge after the one at which STATUS.CONFIG_PENDING falls, and the pair written by then
  // must be in force, unless a pix_clk reset came in between.
  logic [96:0] previous_copy = '0;
  logic [5:0]  model_status = '0;
  logic [5:0]  pending_clear = '0;
  logic        pending_after_edge = 1'b0;
  logic        pending_fell = 1'b0;
  logic [32:0] pair_at_fall;
  realtime     last_pix_reset = -1.0e9;
  int          done_sets = 0;
  int          done_pair_faults = 0;
  int          done_set_clear_meetings = 0;
  int          race_sets = 0;
  int          write_at_completion = 0;
  logic        first_copy_pending = 1'b1;
  logic        capture_seen = 1'b0;
  logic        previous_irq_model = 1'b0;
  logic        reset_edge = 1'b1;
  logic [3:0]  previous_status_model = '0;
  logic [3:0]  previous_enable_model = '0;
  int          status_mismatches = 0;
  int          irq_mismatches = 0;
  int          set_clear_meetings = 0;

  always @(posedge hclk) begin
    reset_edge = ~hresetn;
  end

  always @(posedge pix_clk) begin
    if (rst) begin
      last_pix_reset = $realtime;
    end
  end

  // A write whose data phase ends at the edge where the copy in flight completes
  always @(posedge hclk) begin
    if (hresetn && dut.config_in_flight && !dut.config_dirty && dut.config_done &&
        (dut.write_ctrl || dut.write_floor)) begin
      write_at_completion++;
    end
  end

  // CONFIG_PENDING as STATUS reads it
  logic status_pending;
  assign status_pending = dut.config_dirty | dut.config_in_flight;

  always @(negedge hclk) begin
    logic [96:0] copy_now;
    logic [5:0]  set_bits;
    copy_now = dut.counter_copy;
    if (reset_edge) begin
      model_status = '0;
      first_copy_pending = 1'b1;
      pending_fell = 1'b0;
    end else begin
      set_bits = '0;
      if (!first_copy_pending) begin
        set_bits[0] = copy_now[15:0] != previous_copy[15:0];
        set_bits[1] = copy_now[79:64] != previous_copy[79:64];
        set_bits[2] = copy_now[47:32] != previous_copy[47:32];
        set_bits[3] = copy_now[31:16] != previous_copy[31:16];
        set_bits[4] = copy_now[95:80] != previous_copy[95:80];
      end
      set_bits[5] = pending_fell;
      if (pending_fell) begin
        done_sets++;
        // A pix_clk reset inside the acknowledge lets CONFIG_DONE come with the reset pair in force.
        if ({cfg_enable, cfg_floor} === RESET_PAIR && pair_at_fall !== RESET_PAIR) begin
          race_sets++;
        end
        if ({cfg_enable, cfg_floor} !== pair_at_fall && rst !== 1'b1 &&
            $realtime - last_pix_reset > 20.0 * hclk_half) begin
          done_pair_faults++;
          $display("FAIL at %0t: CONFIG_DONE set with pair %0d %08h in force, %0d %08h written", $time, cfg_enable,
                   cfg_floor, pair_at_fall[32], pair_at_fall[31:0]);
        end
        if (pending_clear[5]) begin
          done_set_clear_meetings++;
        end
      end
      pending_fell = pending_after_edge && !status_pending;
      if (capture_seen) begin
        first_copy_pending = 1'b0;
      end
      if ((set_bits & pending_clear) != 0) begin
        set_clear_meetings++;
      end
      model_status = (model_status & ~pending_clear) | set_bits;
    end
    if (dut.irq_status !== model_status) begin
      status_mismatches++;
      if (status_mismatches <= 5) begin
        $display("FAIL at %0t: IRQ_STATUS %h, model %h", $time, dut.irq_status, model_status);
      end
    end
    if (irq !== (previous_irq_model & ~reset_edge)) begin
      irq_mismatches++;
      if (irq_mismatches <= 5) begin
        $display("FAIL at %0t: irq %0d, model %0d", $time, irq, previous_irq_model);
      end
    end
    previous_irq_model = |(model_status & model_irq_enable);
    pending_after_edge = status_pending;
    pair_at_fall = {model_enable, model_floor};
    previous_copy = copy_now;
    pending_clear = w1c_mask;
    capture_seen = dut.u_counter_receiver.capture;
  end

  // hreadyout and hresp after an edge with hresetn low
  int reset_output_faults = 0;

  always @(negedge hclk) begin
    if (reset_edge && (hreadyout !== 1'b1 || hresp !== 1'b0 || irq !== 1'b0)) begin
      reset_output_faults++;
    end
  end

  // Bus master
  typedef struct {
    logic [11:0] address;
    logic        write;
    logic [31:0] data;
  } bus_op_t;

  logic [31:0] read_results [$];

  // The model follows each write at the edge that ends its data phase.
  task automatic model_write(input logic [11:0] address, input logic [31:0] data);
    case (address[11:2])
      10'h001: model_enable = data[0];
      10'h002: model_floor = data;
      10'h003: model_irq_enable = data[5:0];
      default: ;
    endcase
    note_pair();
  endtask

  task automatic model_reset();
    model_enable = 1'b0;
    model_floor = 32'h3F80_0000;
    model_irq_enable = '0;
    note_pair();
  endtask

  // Pipelined transfers with zero wait states; release_reset raises hresetn with the first address phase.
  task automatic bus_sequence(input bus_op_t ops[$], input bit release_reset = 1'b0,
                             input bit release_pix_reset = 1'b0);
    int count;
    count = ops.size();
    read_results.delete();
    for (int i = 0; i <= count; i++) begin
      @(posedge hclk);
      if (i > 1 && ops[i-2].write) begin
        model_write(ops[i-2].address, ops[i-2].data);
      end
      #SKEW;
      if (release_reset && i == 0) begin
        hresetn = 1'b1;
      end
      if (release_pix_reset && i == 0) begin
        rst = 1'b0;
      end
      w1c_mask = '0;
      if (i > 0 && ops[i-1].write) begin
        hwdata = ops[i-1].data;
        if (ops[i-1].address[11:2] == 10'h004) begin
          w1c_mask = ops[i-1].data[5:0];
        end
      end else begin
        hwdata = $urandom;
      end
      if (i < count) begin
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = ops[i].address;
        hwrite = ops[i].write;
        hsize = 3'b010;
      end else begin
        hsel = 1'b0;
        htrans = 2'b00;
        haddr = 12'($urandom);
        hwrite = 1'($urandom);
      end
      if (i > 0) begin
        @(negedge hclk);
        check(hreadyout === 1'b1 && hresp === 1'b0, $sformatf("OKAY response at %03h", ops[i-1].address));
        if (!ops[i-1].write) begin
          read_results.push_back(hrdata);
        end
      end
    end
    @(posedge hclk);
    if (count > 0 && ops[count-1].write) begin
      model_write(ops[count-1].address, ops[count-1].data);
    end
    #SKEW;
    w1c_mask = '0;
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    bus_op_t ops[$];
    ops.push_back('{address, 1'b1, data});
    bus_sequence(ops);
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
    bus_op_t ops[$];
    ops.push_back('{address, 1'b0, 32'h0});
    bus_sequence(ops);
    data = read_results[0];
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bus_read(address, data);
    check(data === expected, $sformatf("%s: read %08h at %03h, expected %08h", what, data, address, expected));
  endtask

  // A transfer of the wrong size gets two ERROR cycles and has no effect.
  task automatic bus_error(input logic [11:0] address, input bit write, input logic [2:0] size);
    @(posedge hclk);
    #SKEW;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    @(posedge hclk);
    #SKEW;
    hwdata = 32'hFFFF_FFFF;
    // The next transfer waits on the bus during the first error cycle, and is cancelled in the second.
    htrans = 2'b10;
    haddr = ADDRESS_CTRL;
    hwrite = 1'b1;
    hsize = 3'b010;
    @(negedge hclk);
    check(hreadyout === 1'b0 && hresp === 1'b1, $sformatf("first ERROR cycle, size %0d", size));
    @(posedge hclk);
    #SKEW;
    hsel = 1'b0;
    htrans = 2'b00;
    @(negedge hclk);
    check(hreadyout === 1'b1 && hresp === 1'b1, $sformatf("second ERROR cycle, size %0d", size));
    @(posedge hclk);
    #SKEW;
    hsize = 3'b010;
    @(negedge hclk);
    check(hreadyout === 1'b1 && hresp === 1'b0, "OKAY after ERROR");
  endtask

  // pix_clk side stimulus
  task automatic pix_idle();
    marker_error = 1'b0;
    swath_done = 1'b0;
    lines_discarded = 1'b0;
    window_done = 1'b0;
    flat_done = 1'b0;
    window_dropped = 1'b0;
  endtask

  task automatic pix_events(input int cycles, input int percent);
    for (int i = 0; i < cycles; i++) begin
      @(posedge pix_clk);
      #SKEW;
      marker_error = ($urandom_range(99) < percent);
      swath_done = ($urandom_range(99) < percent);
      lines_discarded = ($urandom_range(99) < percent);
      lines_discarded_count = 5'($urandom);
      window_done = ($urandom_range(99) < percent);
      flat_done = ($urandom_range(99) < percent);
      window_dropped = ($urandom_range(99) < percent);
      dropped_count = 6'($urandom);
      if ($urandom_range(99) < 5) begin
        busy = ~busy;
      end
    end
    @(posedge pix_clk);
    #SKEW;
    pix_idle();
  endtask

  task automatic pix_pulse_one(input int index, input int count);
    @(posedge pix_clk);
    #SKEW;
    case (index)
      0: swath_done = 1'b1;
      1: begin
        lines_discarded = 1'b1;
        lines_discarded_count = 5'(count);
      end
      2: marker_error = 1'b1;
      3: window_done = 1'b1;
      4: begin
        window_dropped = 1'b1;
        dropped_count = 6'(count);
      end
      default: flat_done = 1'b1;
    endcase
    @(posedge pix_clk);
    #SKEW;
    pix_idle();
  endtask

  // Checks against the models
  task automatic check_counters(input string what);
    bus_op_t ops[$];
    for (int i = 0; i < 6; i++) begin
      ops.push_back('{ADDRESS_SWATHS + 12'(4 * i), 1'b0, 32'h0});
    end
    bus_sequence(ops);
    for (int i = 0; i < 6; i++) begin
      check(read_results[i] === {16'h0, model_count[i]},
            $sformatf("%s: counter %0d reads %08h, model %04h", what, i, read_results[i], model_count[i]));
    end
  endtask

  // Waits for the pair on the pix_clk side until start + limit, and returns the time taken from start in ps.
  task automatic wait_pair(input logic [32:0] pair, input realtime start, input int limit, input string what,
                           output int taken);
    while ({cfg_enable, cfg_floor} !== pair && $realtime - start < limit) begin
      @(posedge pix_clk);
    end
    taken = int'($realtime - start);
    check({cfg_enable, cfg_floor} === pair,
          $sformatf("%s: pair %0d %08h in force, expected %0d %08h", what, cfg_enable, cfg_floor, pair[32],
                    pair[31:0]));
  endtask

  task automatic hold_hclk(input int cycles);
    repeat (cycles) @(posedge hclk);
    #SKEW;
  endtask

  task automatic bus_reset_pulse(input int cycles);
    @(posedge hclk);
    #SKEW;
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    model_reset();
    #SKEW;
    hresetn = 1'b1;
  endtask

  // Limits of the interface hold only at the functional clocks.
  int config_limit = 100_000;
  int counter_limit = 200_000;
  int worst_config = 0;

  // Tests
  task automatic test_reset_values();
    logic [31:0] data;
    expect_read(ADDRESS_ID, 32'h474C_4D02, "ID");
    expect_read(12'h003, 32'h474C_4D02, "ID with haddr[1:0] set");
    expect_read(ADDRESS_CTRL, 32'h0, "CTRL reset");
    expect_read(ADDRESS_PIVOT_FLOOR, 32'h3F80_0000, "PIVOT_FLOOR reset");
    expect_read(ADDRESS_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset");
    expect_read(ADDRESS_IRQ_STATUS, 32'h0, "IRQ_STATUS reset");
    expect_read(ADDRESS_STATUS, 32'h0, "STATUS reset");
    for (int i = 0; i < 6; i++) begin
      expect_read(ADDRESS_SWATHS + 12'(4 * i), 32'h0, "counter reset");
    end
    expect_read(12'h018, 32'h0, "unlisted 0x018");
    expect_read(12'h01C, 32'h0, "unlisted 0x01C");
    expect_read(12'h038, 32'h0, "unlisted 0x038");
    expect_read(12'hFFC, 32'h0, "unlisted 0xFFC");
    bus_read(ADDRESS_ID, data);
  endtask

  task automatic test_read_write();
    bus_op_t ops[$];
    logic [31:0] value;

    bus_write(ADDRESS_CTRL, 32'hFFFF_FFFF);
    expect_read(ADDRESS_CTRL, 32'h1, "CTRL keeps bit 0");
    bus_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFF5);
    expect_read(ADDRESS_IRQ_ENABLE, 32'h35, "IRQ_ENABLE keeps bits 5:0");
    bus_write(ADDRESS_IRQ_ENABLE, 32'h0);

    // Writes and reads back to back, each read in the transfer after its write
    for (int i = 0; i < 20; i++) begin
      value = $urandom;
      ops.delete();
      ops.push_back('{ADDRESS_PIVOT_FLOOR, 1'b1, value});
      ops.push_back('{ADDRESS_PIVOT_FLOOR, 1'b0, 32'h0});
      ops.push_back('{ADDRESS_CTRL, 1'b1, ~value});
      ops.push_back('{ADDRESS_CTRL, 1'b0, 32'h0});
      ops.push_back('{ADDRESS_IRQ_ENABLE, 1'b1, value});
      ops.push_back('{ADDRESS_IRQ_ENABLE, 1'b0, 32'h0});
      ops.push_back('{ADDRESS_IRQ_ENABLE, 1'b1, 32'h0});
      bus_sequence(ops);
      check(read_results[0] === value, "PIVOT_FLOOR read right after its write");
      check(read_results[1] === {31'h0, ~value[0]}, "CTRL read right after its write");
      check(read_results[2] === {26'h0, value[5:0]}, "IRQ_ENABLE read right after its write");
    end

    // Read-only and unlisted registers ignore writes
    bus_write(ADDRESS_ID, 32'h0);
    expect_read(ADDRESS_ID, 32'h474C_4D02, "ID after a write");
    bus_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    bus_read(ADDRESS_STATUS, value);
    check((value & 32'hFFFF_FFFD) === 32'h0, "STATUS after a write");
    bus_write(ADDRESS_SWATHS, 32'hFFFF_FFFF);
    expect_read(ADDRESS_SWATHS, 32'h0, "SWATHS after a write");
    bus_write(12'h018, 32'hFFFF_FFFF);
    expect_read(12'h018, 32'h0, "unlisted after a write");
    expect_read(ADDRESS_PIVOT_FLOOR, model_floor, "PIVOT_FLOOR untouched by other writes");

    // Word writes with haddr[1:0] set reach the register
    bus_write(12'h00B, 32'h4120_0000);
    expect_read(ADDRESS_PIVOT_FLOOR, 32'h4120_0000, "PIVOT_FLOOR written at 0x00B");
  endtask

  task automatic test_errors();
    logic [31:0] floor_before;
    bus_read(ADDRESS_PIVOT_FLOOR, floor_before);
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        bus_error(ADDRESS_PIVOT_FLOOR, 1'b1, 3'(size));
        bus_error(ADDRESS_PIVOT_FLOOR, 1'b0, 3'(size));
        bus_error(ADDRESS_IRQ_STATUS, 1'b1, 3'(size));
      end
    end
    expect_read(ADDRESS_PIVOT_FLOOR, floor_before, "PIVOT_FLOOR unchanged by ERROR writes");
    expect_read(ADDRESS_CTRL, {31'h0, model_enable}, "CTRL unchanged by a cancelled transfer");

    // IDLE and BUSY transfers, and a transfer while another subordinate holds hready low
    @(posedge hclk);
    #SKEW;
    hsel = 1'b1;
    htrans = 2'b00;
    haddr = ADDRESS_PIVOT_FLOOR;
    hwrite = 1'b1;
    @(posedge hclk);
    #SKEW;
    hwdata = 32'h0;
    htrans = 2'b01;
    @(negedge hclk);
    check(hreadyout === 1'b1 && hresp === 1'b0, "IDLE gets OKAY");
    @(posedge hclk);
    #SKEW;
    hwdata = 32'h0;
    htrans = 2'b10;
    other_wait = 1'b1;
    @(negedge hclk);
    check(hreadyout === 1'b1 && hresp === 1'b0, "BUSY gets OKAY");
    @(posedge hclk);
    #SKEW;
    hsel = 1'b0;
    htrans = 2'b00;
    other_wait = 1'b0;
    hwdata = 32'h0;
    @(posedge hclk);
    #SKEW;
    expect_read(ADDRESS_PIVOT_FLOOR, floor_before, "PIVOT_FLOOR unchanged by IDLE, BUSY and a waiting bus");
  endtask

  task automatic test_config_copy(input int rounds);
    int taken;
    realtime start;
    logic [31:0] status;
    for (int i = 0; i < rounds; i++) begin
      logic [31:0] floor;
      logic        enable;
      floor = $urandom;
      enable = 1'($urandom);
      bus_write(ADDRESS_PIVOT_FLOOR, floor);
      bus_write(ADDRESS_CTRL, {31'h0, enable});
      start = $realtime - SKEW;
      bus_read(ADDRESS_STATUS, status);
      check(status[1] === 1'b1, "CONFIG_PENDING after a write");
      wait_pair({enable, floor}, start, config_limit, "configuration copy", taken);
      if (taken > worst_config) begin
        worst_config = taken;
      end
      hold_hclk(40);
      expect_read(ADDRESS_STATUS, {30'h0, 1'b0, model_busy}, "CONFIG_PENDING clear after the copy");
      repeat ($urandom_range(30)) @(posedge hclk);
    end
  endtask

  task automatic test_counters(input int rounds);
    for (int i = 0; i < rounds; i++) begin
      bus_write(ADDRESS_IRQ_ENABLE, $urandom);
      pix_events($urandom_range(2000), $urandom_range(1, 30));
      delay(counter_limit - 2 * 2 * hclk_half);
      check_counters("counter copy");
      expect_read(ADDRESS_STATUS, {30'h0, 1'b0, model_busy}, "STATUS.BUSY follows busy");
      bus_write(ADDRESS_IRQ_STATUS, $urandom);
    end
    bus_write(ADDRESS_IRQ_STATUS, 32'h3F);
    expect_read(ADDRESS_IRQ_STATUS, 32'h0, "IRQ_STATUS cleared");
  endtask

  // Each interrupt source alone, and irq within two cycles of a change of IRQ_STATUS or IRQ_ENABLE
  task automatic test_interrupts();
    int index [5] = '{0, 4, 2, 1, 5};
    bus_write(ADDRESS_IRQ_STATUS, 32'h3F);
    bus_write(ADDRESS_IRQ_ENABLE, 32'h0);
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      pix_pulse_one(index[bit_index], 3);
      delay(counter_limit);
      expect_read(ADDRESS_IRQ_STATUS, 32'(1 << bit_index), "single IRQ_STATUS bit");
      check(irq === 1'b0, "irq low while disabled");
      bus_write(ADDRESS_IRQ_ENABLE, 32'(1 << bit_index));
      hold_hclk(1);
      check(irq === 1'b1, "irq within two cycles of IRQ_ENABLE");
      bus_write(ADDRESS_IRQ_STATUS, 32'(~(1 << bit_index)));
      hold_hclk(1);
      check(irq === 1'b1, "W1C of other bits leaves irq");
      bus_write(ADDRESS_IRQ_STATUS, 32'(1 << bit_index));
      hold_hclk(1);
      check(irq === 1'b0, "irq low within two cycles of the clear");
      bus_write(ADDRESS_IRQ_ENABLE, 32'h0);
    end

    // WINDOWS_DONE has no interrupt
    pix_pulse_one(3, 1);
    delay(counter_limit);
    expect_read(ADDRESS_IRQ_STATUS, 32'h0, "no interrupt from WINDOWS_DONE");
    check_counters("single pulses");
  endtask

  // Counter pulses with continuous W1C writes, so that sets and clears meet in one cycle
  task automatic test_set_and_clear();
    bus_op_t ops[$];
    int start;
    start = set_clear_meetings;
    bus_write(ADDRESS_IRQ_ENABLE, 32'h1F);
    fork
      pix_events(20000, 20);
      begin
        for (int i = 0; i < 300; i++) begin
          ops.delete();
          for (int k = 0; k < 30; k++) begin
            ops.push_back('{ADDRESS_IRQ_STATUS, 1'b1, 32'($urandom_range(31))});
          end
          bus_sequence(ops);
        end
      end
    join
    delay(counter_limit);
    check(set_clear_meetings > start, $sformatf("sets met clears %0d times", set_clear_meetings - start));
    bus_write(ADDRESS_IRQ_STATUS, 32'h3F);
    check_counters("after set and clear");
  endtask

  // Counter wrap at 16 bits
  task automatic test_wrap();
    int unsigned dropped;
    dropped = 32'(model_count[4]) + 1100 * 63;
    for (int i = 0; i < 1100; i++) begin
      @(posedge pix_clk);
      #SKEW;
      window_dropped = 1'b1;
      dropped_count = 6'd63;
      lines_discarded = 1'b1;
      lines_discarded_count = 5'd31;
      swath_done = 1'b1;
    end
    for (int i = 0; i < 1100; i++) begin
      @(posedge pix_clk);
      #SKEW;
      dropped_count = 6'(i);
      lines_discarded_count = 5'(i);
      dropped += 32'(i % 64);
    end
    @(posedge pix_clk);
    #SKEW;
    pix_idle();
    delay(counter_limit);
    check(dropped > 65536 && model_count[4] == 16'(dropped),
          $sformatf("WINDOWS_DROPPED wrapped in the model: %0d, %04h", dropped, model_count[4]));
    check_counters("wrapped counters");
  endtask

  // Every counter taken to 0xFFFF, IRQ_STATUS cleared, then one pix_clk cycle that wraps them all to 0. A copy in
  // which a count falls must set its bit as one in which it rises does.
  task automatic test_wrap_sets();
    int remaining [6];
    int step;
    bit more;
    for (int i = 0; i < 6; i++) begin
      remaining[i] = int'(16'(16'hFFFF - model_count[i]));
    end
    do begin
      @(posedge pix_clk);
      #SKEW;
      swath_done = remaining[0] > 0;
      marker_error = remaining[2] > 0;
      window_done = remaining[3] > 0;
      flat_done = remaining[5] > 0;
      step = remaining[1] < 31 ? remaining[1] : 31;
      lines_discarded = step > 0;
      lines_discarded_count = 5'(step);
      remaining[1] -= step;
      step = remaining[4] < 63 ? remaining[4] : 63;
      window_dropped = step > 0;
      dropped_count = 6'(step);
      remaining[4] -= step;
      more = 1'b0;
      for (int i = 0; i < 6; i++) begin
        if (i != 1 && i != 4 && remaining[i] > 0) begin
          remaining[i]--;
        end
        more |= remaining[i] > 0;
      end
    end while (more);
    @(posedge pix_clk);
    #SKEW;
    pix_idle();
    delay(counter_limit);
    check_counters("counters at 0xFFFF");
    bus_write(ADDRESS_IRQ_STATUS, 32'h3F);
    expect_read(ADDRESS_IRQ_STATUS, 32'h0, "IRQ_STATUS clear before the wrap");

    @(posedge pix_clk);
    #SKEW;
    swath_done = 1'b1;
    marker_error = 1'b1;
    window_done = 1'b1;
    flat_done = 1'b1;
    lines_discarded = 1'b1;
    lines_discarded_count = 5'd1;
    window_dropped = 1'b1;
    dropped_count = 6'd1;
    @(posedge pix_clk);
    #SKEW;
    pix_idle();
    delay(counter_limit);
    check_counters("counters wrapped to 0");
    expect_read(ADDRESS_IRQ_STATUS, 32'h1F, "IRQ_STATUS after every counter wrapped from 0xFFFF to 0");
    bus_write(ADDRESS_IRQ_STATUS, 32'h3F);
  endtask

  // Waits for the start of a counter copy, then for up to edges more edges of the given clock
  task automatic aim_at_counter_copy(input bit on_pix_clk, input int edges);
    while (dut.counter_request !== 1'b0) begin
      @(negedge pix_clk);
    end
    while (dut.counter_request !== 1'b1) begin
      @(negedge pix_clk);
    end
    if (on_pix_clk) begin
      repeat ($urandom_range(edges)) @(posedge pix_clk);
    end else begin
      repeat ($urandom_range(edges)) @(posedge hclk);
    end
    #SKEW;
  endtask

  // hresetn alone while a configuration copy is in flight
  task automatic test_bus_reset_in_copy(input int rounds);
    int taken;
    logic [32:0] old_pair;
    logic [32:0] new_pair;
    for (int i = 0; i < rounds; i++) begin
      old_pair = {1'b1, 32'($urandom)};
      new_pair = {1'b0, ~old_pair[31:0]};
      bus_write(ADDRESS_CTRL, {31'h0, old_pair[32]});
      bus_write(ADDRESS_PIVOT_FLOOR, old_pair[31:0]);
      wait_pair(old_pair, $realtime, 2 * config_limit, "old pair before hresetn", taken);
      hold_hclk(40);
      allowed_pair.delete();
      allowed_pair[old_pair] = 1'b1;
      allowed_pair[{1'b1, new_pair[31:0]}] = 1'b1;
      allowed_pair[new_pair] = 1'b1;
      bus_write(ADDRESS_PIVOT_FLOOR, new_pair[31:0]);
      bus_write(ADDRESS_CTRL, {31'h0, new_pair[32]});
      // Reset at a random edge of the copy that carries the new pair, mostly near the capture
      while (!(dut.config_request && dut.config_transfer === new_pair)) begin
        @(negedge hclk);
      end
      if ($urandom_range(3) == 0) begin
        delay($urandom_range(20_000));
      end else begin
        repeat ($urandom_range(8)) @(posedge hclk);
        #SKEW;
      end
      hresetn = 1'b0;
      repeat ($urandom_range(1, 4)) @(posedge hclk);
      model_reset();
      #SKEW;
      hresetn = 1'b1;
      allowed_pair[RESET_PAIR] = 1'b1;
      wait_pair(RESET_PAIR, $realtime - SKEW, config_limit, "reset pair after hresetn", taken);
      hold_hclk(40);
      expect_read(ADDRESS_CTRL, 32'h0, "CTRL after hresetn");
      expect_read(ADDRESS_STATUS, {30'h0, 1'b0, model_busy}, "STATUS after hresetn");
    end
  endtask

  // hresetn alone during counter traffic, where the interrupt model checks IRQ_STATUS, and then hresetn with the
  // counters quiet: the copies clear, and the first copy loads them without setting an IRQ_STATUS bit.
  task automatic test_bus_reset_in_counters(input int rounds);
    for (int i = 0; i < rounds; i++) begin
      fork
        pix_events(3000, 10);
        begin
          delay($urandom_range(1_000, 2_000_000));
          aim_at_counter_copy(1'b0, 6);
          hresetn = 1'b0;
          repeat ($urandom_range(1, 6)) @(posedge hclk);
          model_reset();
          #SKEW;
          hresetn = 1'b1;
          expect_read(ADDRESS_IRQ_STATUS, 32'h0, "IRQ_STATUS right after hresetn");
        end
      join
      delay(counter_limit);
      check_counters("counters after hresetn in traffic");
      bus_reset_pulse($urandom_range(1, 6));
      expect_read(ADDRESS_SWATHS, 32'h0, "SWATHS right after hresetn");
      delay(counter_limit);
      expect_read(ADDRESS_IRQ_STATUS, 32'h0, "IRQ_STATUS after the first copy");
      check_counters("counters after hresetn");
    end
  endtask

  // pix_clk reset alone during traffic: copies hold during the reset, then read zero, and the pair comes back
  task automatic test_pix_reset(input int rounds);
    int taken;
    logic [32:0] pair;
    logic [31:0] held [6];
    logic [31:0] status;
    for (int i = 0; i < rounds; i++) begin
      pair = {1'b1, 32'($urandom)};
      bus_write(ADDRESS_PIVOT_FLOOR, pair[31:0]);
      bus_write(ADDRESS_CTRL, 32'h1);
      wait_pair(pair, $realtime, 2 * config_limit, "pair before the pix_clk reset", taken);
      fork
        pix_events(3000, 10);
        begin
          delay($urandom_range(1_000, 2_500_000));
          aim_at_counter_copy(1'b1, 12);
          rst = 1'b1;
        end
      join
      pix_idle();
      repeat (10) @(posedge hclk);
      bus_read(ADDRESS_SWATHS, held[0]);
      delay($urandom_range(50_000, 300_000));
      expect_read(ADDRESS_SWATHS, held[0], "SWATHS holds its copy during the pix_clk reset");
      bus_read(ADDRESS_STATUS, status);
      check(status[1] === 1'b1, "CONFIG_PENDING while the pix_clk side is in reset");
      check({cfg_enable, cfg_floor} === RESET_PAIR, "reset pair during the pix_clk reset");
      @(posedge pix_clk);
      #SKEW;
      rst = 1'b0;
      check({cfg_enable, cfg_floor} === RESET_PAIR, "reset pair right after the pix_clk reset");
      wait_pair(pair, $realtime - SKEW, config_limit, "pair after the pix_clk reset", taken);
      delay(counter_limit - config_limit);
      check_counters("counters after the pix_clk reset");
      hold_hclk(20);
      expect_read(ADDRESS_STATUS, {30'h0, 1'b0, model_busy}, "CONFIG_PENDING clear after the pix_clk reset");
      bus_write(ADDRESS_IRQ_STATUS, 32'h3F);
    end
  endtask

  // Short pix_clk resets aimed at the counter copy in flight, during traffic
  task automatic test_short_pix_reset(input int rounds);
    int taken;
    logic [32:0] pair;
    pair = {model_enable, model_floor};
    for (int i = 0; i < rounds; i++) begin
      fork
        pix_events(2000, 10);
        begin
          delay($urandom_range(1_000, 1_000_000));
          aim_at_counter_copy(1'b1, 6);
          rst = 1'b1;
          repeat ($urandom_range(1, 6)) @(posedge pix_clk);
          #SKEW;
          rst = 1'b0;
        end
      join
      delay(counter_limit);
      check_counters("counters after a short pix_clk reset");
      check({cfg_enable, cfg_floor} === pair, "pair back after a short pix_clk reset");
    end
  endtask

  // pix_clk reset with the counters quiet and IRQ_STATUS clear. Neither the reset hold nor its release may set a
  // bit. The copy of the zero counts sets the bit of every counter that was not zero, at the edge where a read of
  // the counter first returns 0, so FLAT_WINDOWS and IRQ_STATUS are read in turn in every cycle until it does.
  task automatic test_pix_reset_clear(input int rounds);
    bus_op_t ops[$];
    logic [4:0] expected;
    realtime start;
    bit zero_seen;
    bit flat_seen;
    for (int i = 0; i < rounds; i++) begin
      pix_events($urandom_range(400), $urandom_range(1, 30));
      pix_pulse_one(5, 1);
      delay(counter_limit);
      bus_write(ADDRESS_IRQ_STATUS, 32'h3F);
      expect_read(ADDRESS_IRQ_STATUS, 32'h0, "IRQ_STATUS clear before the pix_clk reset");
      expected = {model_count[5] != 0, model_count[1] != 0, model_count[2] != 0, model_count[4] != 0,
                  model_count[0] != 0};

      @(posedge pix_clk);
      #SKEW;
      rst = 1'b1;
      repeat ($urandom_range(1, 30)) begin
        expect_read(ADDRESS_IRQ_STATUS, 32'h0, "IRQ_STATUS while the pix_clk side is in reset");
      end
      @(posedge pix_clk);
      #SKEW;
      rst = 1'b0;

      start = $realtime - SKEW;
      zero_seen = 1'b0;
      flat_seen = 1'b0;
      while (!zero_seen && $realtime - start < counter_limit) begin
        ops.delete();
        for (int k = 0; k < 8; k++) begin
          ops.push_back('{ADDRESS_FLAT_WINDOWS, 1'b0, 32'h0});
          ops.push_back('{ADDRESS_IRQ_STATUS, 1'b0, 32'h0});
        end
        bus_sequence(ops);
        for (int k = 0; k < read_results.size(); k += 2) begin
          check(!flat_seen || read_results[k] === 32'h0,
                $sformatf("FLAT_WINDOWS reads %08h after FLAT read set", read_results[k]));
          zero_seen |= read_results[k] === 32'h0;
          check(!zero_seen || read_results[k+1][4] === 1'b1,
                $sformatf("IRQ_STATUS reads %08h after FLAT_WINDOWS read 0", read_results[k+1]));
          flat_seen |= read_results[k+1][4] === 1'b1;
        end
      end
      check(zero_seen, "FLAT_WINDOWS reads 0 after the pix_clk reset");
      // a written pair other than the reset pair is copied again, which sets CONFIG_DONE
      delay(config_limit);
      expect_read(ADDRESS_IRQ_STATUS, {26'h0, {model_enable, model_floor} !== RESET_PAIR, expected},
                  "IRQ_STATUS after the first copy of a pix_clk reset");
      check_counters("counters after a pix_clk reset with IRQ_STATUS clear");
      bus_write(ADDRESS_IRQ_STATUS, 32'h3F);
    end
  endtask

  // A pix_clk reset 1 to 3 cycles wide at each of the first 12 pix_clk edges of a counter copy, with fresh counts
  // in flight, so that a reload of the counter transfer near the capture would show.
  task automatic test_pix_reset_link();
    int order_faults;
    int violations;
    logic [32:0] pair;
    pair = {model_enable, model_floor};
    for (int width = 1; width <= 3; width++) begin
      for (int offset = 0; offset < 12; offset++) begin
        pix_events(200, 20);
        delay(counter_limit);
        order_faults = link_order_faults;
        violations = window_violations;
        while (dut.counter_request !== 1'b0) begin
          @(negedge pix_clk);
        end
        while (dut.counter_request !== 1'b1) begin
          @(negedge pix_clk);
        end
        repeat (offset) @(posedge pix_clk);
        #SKEW;
        rst = 1'b1;
        repeat (width) @(posedge pix_clk);
        #SKEW;
        rst = 1'b0;
        delay(counter_limit);
        check(link_order_faults == order_faults,
              $sformatf("pix_clk reset of %0d cycles at edge %0d of a counter copy: link released in order", width,
                        offset));
        check(window_violations == violations,
              $sformatf("pix_clk reset of %0d cycles at edge %0d of a counter copy: no capture near a reload",
                        width, offset));
        check_counters("counters after a pix_clk reset in a counter copy");
        check({cfg_enable, cfg_floor} === pair, "pair back after a pix_clk reset in a counter copy");
      end
    end
  endtask

  // A transfer in the first cycle after hresetn rises
  task automatic test_first_cycle();
    bus_op_t ops[$];
    for (int i = 0; i < 6; i++) begin
      logic [31:0] floor;
      floor = $urandom;
      @(posedge hclk);
      #SKEW;
      hresetn = 1'b0;
      hold_hclk($urandom_range(1, 3));
      model_reset();
      ops.delete();
      if (i % 3 == 0) begin
        ops.push_back('{ADDRESS_PIVOT_FLOOR, 1'b1, floor});
        ops.push_back('{ADDRESS_PIVOT_FLOOR, 1'b0, 32'h0});
        bus_sequence(ops, 1'b1);
        check(read_results[0] === floor, "write in the first cycle after hresetn");
      end else if (i % 3 == 1) begin
        ops.push_back('{ADDRESS_IRQ_ENABLE, 1'b1, floor | 32'h10});
        ops.push_back('{ADDRESS_IRQ_ENABLE, 1'b0, 32'h0});
        bus_sequence(ops, 1'b1);
        check(read_results[0] === {26'h0, floor[5], 1'b1, floor[3:0]},
              $sformatf("IRQ_ENABLE written in the first cycle after hresetn reads %08h", read_results[0]));
      end else begin
        ops.push_back('{ADDRESS_ID, 1'b0, 32'h0});
        ops.push_back('{ADDRESS_CTRL, 1'b1, 32'h1});
        ops.push_back('{ADDRESS_CTRL, 1'b0, 32'h0});
        bus_sequence(ops, 1'b1);
        check(read_results[0] === 32'h474C_4D02, "read in the first cycle after hresetn");
        check(read_results[1] === 32'h1, "write in the second cycle after hresetn");
      end
      hold_hclk(100);
    end
  endtask

  task automatic expect_done(input logic expected, input string what);
    logic [31:0] data;
    bus_read(ADDRESS_IRQ_STATUS, data);
    check(data[5] === expected && data[31:6] === 26'h0,
          $sformatf("%s: IRQ_STATUS reads %08h, CONFIG_DONE expected %b", what, data, expected));
  endtask

  // CONFIG_DONE after a write of CTRL or PIVOT_FLOOR, with STATUS and IRQ_STATUS read in turn. CONFIG_DONE reads
  // clear after a read of CONFIG_PENDING high and set one cycle after the read that first shows it low. A third of
  // the writes repeat the value in force.
  task automatic test_config_done(input int rounds);
    bus_op_t ops[$];
    logic [11:0] address;
    logic [31:0] value;
    logic        irq_on;
    int          falls;
    int          fall;
    for (int i = 0; i < rounds; i++) begin
      address = $urandom_range(1) ? ADDRESS_CTRL : ADDRESS_PIVOT_FLOOR;
      if ($urandom_range(2) == 0) begin
        value = (address == ADDRESS_CTRL) ? {31'h0, model_enable} : model_floor;
      end else begin
        value = $urandom;
      end
      irq_on = 1'($urandom);
      bus_write(ADDRESS_IRQ_ENABLE, irq_on ? 32'h20 : 32'h0);
      bus_write(ADDRESS_IRQ_STATUS, 32'h20);
      hold_hclk($urandom_range(8));
      ops.delete();
      ops.push_back('{address, 1'b1, value});
      for (int k = 0; k < 40; k++) begin
        ops.push_back('{ADDRESS_STATUS, 1'b0, 32'h0});
        ops.push_back('{ADDRESS_IRQ_STATUS, 1'b0, 32'h0});
      end
      bus_sequence(ops);
      check(read_results[0][1] === 1'b1, "CONFIG_PENDING in the transfer after a write");
      falls = 0;
      fall = -1;
      for (int k = 0; k < 40; k++) begin
        if (k > 0 && read_results[2 * k - 2][1] === 1'b1 && read_results[2 * k][1] === 1'b0) begin
          falls++;
          fall = k;
        end
        if (fall < 0) begin
          check(read_results[2 * k + 1][5] === 1'b0,
                $sformatf("CONFIG_DONE reads %b in the cycle after CONFIG_PENDING read 1", read_results[2 * k + 1][5]));
        end else if (fall == k) begin
          check(read_results[2 * k + 1][5] === 1'b1,
                $sformatf("CONFIG_DONE reads %b in the cycle after CONFIG_PENDING fell", read_results[2 * k + 1][5]));
        end
        check(read_results[2 * k + 1][31:6] === 26'h0, "IRQ_STATUS bits 31:6 read 0");
      end
      check(falls == 1, $sformatf("CONFIG_PENDING fell %0d times after one write", falls));
      hold_hclk(1);
      check(irq === irq_on, $sformatf("irq %b with CONFIG_DONE set and IRQ_ENABLE bit 5 %b", irq, irq_on));
    end
    bus_write(ADDRESS_IRQ_ENABLE, 32'h0);
    bus_write(ADDRESS_IRQ_STATUS, 32'h20);
  endtask

  // A second write gap cycles after the first. Where the first is still pending, CONFIG_PENDING falls once, and
  // the monitor checks that the later pair is in force when CONFIG_DONE is set.
  task automatic test_config_in_flight(input int rounds);
    bus_op_t ops[$];
    int sets;
    int falls;
    int gap;
    int within_copy;
    within_copy = 0;
    for (int i = 0; i < rounds; i++) begin
      gap = 1 + (i % 24);
      bus_write(ADDRESS_IRQ_STATUS, 32'h20);
      hold_hclk($urandom_range(4));
      ops.delete();
      ops.push_back('{ADDRESS_PIVOT_FLOOR, 1'b1, $urandom});
      for (int k = 1; k < gap; k++) begin
        ops.push_back('{ADDRESS_STATUS, 1'b0, 32'h0});
      end
      ops.push_back('{ADDRESS_CTRL, 1'b1, {31'h0, ~model_enable}});
      for (int k = 0; k < 40; k++) begin
        ops.push_back('{ADDRESS_STATUS, 1'b0, 32'h0});
      end
      sets = done_sets;
      bus_sequence(ops);
      hold_hclk(2);
      sets = done_sets - sets;
      falls = 0;
      for (int k = gap; k < read_results.size(); k++) begin
        falls += int'(read_results[k - 1][1] === 1'b1 && read_results[k][1] === 1'b0);
      end
      check(falls == 1, $sformatf("CONFIG_PENDING fell %0d times after the second write", falls));
      if (gap == 1 || read_results[gap - 2][1] === 1'b1) begin
        // one set, or two where the first copy completed at the edge that took the second write's address
        check(sets == 1 || sets == 2, $sformatf("%0d CONFIG_DONE sets for a second write inside the first copy", sets));
        within_copy += int'(sets == 1);
      end else begin
        check(sets == 2, $sformatf("%0d CONFIG_DONE sets for two separate copies", sets));
      end
      expect_done(1'b1, "CONFIG_DONE after two writes");
    end
    $display("Second writes inside the first copy: %0d of %0d", within_copy, rounds);
    check(within_copy > 0, $sformatf("%0d second writes fell inside the first copy", within_copy));
    bus_write(ADDRESS_IRQ_STATUS, 32'h20);
  endtask

  // A second write aimed at the edge where the first write's copy completes: the pix_clk side's acknowledge
  // reaches done two hclk edges after the first hclk edge that samples it, so the write's address phase is taken
  // at the second of these edges.
  task automatic test_config_write_at_completion(input int rounds);
    bus_op_t ops[$];
    logic [31:0] floor;
    int sets;
    int hits;
    int completions;
    hits = 0;
    for (int i = 0; i < rounds; i++) begin
      floor = $urandom;
      bus_write(ADDRESS_IRQ_STATUS, 32'h20);
      hold_hclk($urandom_range(4));
      bus_write(ADDRESS_PIVOT_FLOOR, floor);
      sets = done_sets;
      do begin
        @(posedge pix_clk);
        #SKEW;
      end while (!(dut.config_acknowledge === 1'b1 && cfg_floor === floor));
      ops.delete();
      ops.push_back('{ADDRESS_CTRL, 1'b1, {31'h0, ~model_enable}});
      for (int k = 0; k < 40; k++) begin
        ops.push_back('{ADDRESS_STATUS, 1'b0, 32'h0});
      end
      completions = write_at_completion;
      bus_sequence(ops);
      hold_hclk(2);
      sets = done_sets - sets;
      if (write_at_completion > completions) begin
        hits++;
        check(sets == 1, $sformatf("%0d CONFIG_DONE sets for a write at the edge where the first copy completed",
                                   sets));
      end
      expect_done(1'b1, "CONFIG_DONE after a write at the completion of a copy");
    end
    $display("Second writes at the completion of a copy: %0d of %0d", hits, rounds);
    check(hits > 0, $sformatf("%0d of %0d writes met the completion of a copy", hits, rounds));
    bus_write(ADDRESS_IRQ_STATUS, 32'h20);
  endtask

  // Writes of 1 to CONFIG_DONE in every cycle across a copy. The set wins, so the monitor sees the set and the
  // clear meet in one cycle, and the bit reads 0 afterwards.
  task automatic test_config_set_and_clear(input int rounds);
    bus_op_t ops[$];
    int start;
    start = done_set_clear_meetings;
    bus_write(ADDRESS_IRQ_ENABLE, 32'h20);
    for (int i = 0; i < rounds; i++) begin
      ops.delete();
      ops.push_back('{ADDRESS_PIVOT_FLOOR, 1'b1, $urandom});
      for (int k = 0; k < 60; k++) begin
        ops.push_back('{ADDRESS_IRQ_STATUS, 1'b1, 32'h20});
      end
      bus_sequence(ops);
      expect_done(1'b0, "CONFIG_DONE after writes of 1 in every cycle");
    end
    check(done_set_clear_meetings - start == rounds,
          $sformatf("CONFIG_DONE set and cleared in one cycle %0d times in %0d copies", done_set_clear_meetings - start,
                    rounds));
    bus_write(ADDRESS_IRQ_ENABLE, 32'h0);
  endtask

  // pix_clk reset edges after the pix_clk side took a new pair. Where the hclk side still sees that copy done,
  // CONFIG_DONE is set with the reset pair in force, CONFIG_PENDING rises again and falls once the pair has been
  // copied again. Otherwise the copy stays pending and falls once.
  task automatic test_config_pix_reset_race(input int rounds);
    bus_op_t ops[$];
    logic [31:0] floor;
    int sets;
    int falls;
    int rises;
    int start;
    start = race_sets;
    for (int i = 0; i < rounds; i++) begin
      int edges;
      edges = 1 + (i % 4);
      floor = $urandom;
      if (floor == RESET_PAIR[31:0]) begin
        floor = ~floor;
      end
      bus_write(ADDRESS_IRQ_STATUS, 32'h20);
      hold_hclk($urandom_range(4));
      ops.delete();
      ops.push_back('{ADDRESS_PIVOT_FLOOR, 1'b1, floor});
      for (int k = 0; k < 200; k++) begin
        ops.push_back('{ADDRESS_STATUS, 1'b0, 32'h0});
      end
      sets = done_sets;
      fork
        bus_sequence(ops);
        begin
          do begin
            @(posedge pix_clk);
            #SKEW;
          end while (!(dut.config_acknowledge === 1'b1 && cfg_floor === floor));
          repeat (edges - 1) @(posedge pix_clk);
          #SKEW;
          rst = 1'b1;
          repeat ($urandom_range(1, 6)) @(posedge pix_clk);
          #SKEW;
          rst = 1'b0;
        end
      join
      hold_hclk(2);
      sets = done_sets - sets;
      falls = 0;
      rises = 0;
      for (int k = 1; k < read_results.size(); k++) begin
        falls += int'(read_results[k - 1][1] === 1'b1 && read_results[k][1] === 1'b0);
        rises += int'(read_results[k - 1][1] === 1'b0 && read_results[k][1] === 1'b1);
      end
      check(falls == sets && rises == sets - 1 && (sets == 1 || sets == 2),
            $sformatf("pix_clk reset %0d edges after the acknowledge: CONFIG_PENDING fell %0d, rose %0d, %0d sets",
                      edges, falls, rises, sets));
      check(read_results[read_results.size() - 1][1] === 1'b0, "CONFIG_PENDING clear after the race");
      check({cfg_enable, cfg_floor} === {model_enable, floor}, "written pair in force after the race");
      expect_done(1'b1, "CONFIG_DONE after the race");
    end
    check(race_sets > start, $sformatf("CONFIG_DONE came with the reset pair in force %0d times", race_sets - start));
    bus_write(ADDRESS_IRQ_STATUS, 32'h20);
  endtask

  // pix_clk reset alone with a written pair and with the reset pair, nothing pending: the first is copied again and
  // sets CONFIG_DONE, the second sets nothing.
  task automatic test_config_pix_reset(input int rounds);
    logic [32:0] pair;
    logic [31:0] status;
    for (int i = 0; i < rounds; i++) begin
      pair = (i % 2 == 0) ? RESET_PAIR : {1'($urandom), 32'($urandom)};
      bus_write(ADDRESS_CTRL, {31'h0, pair[32]});
      bus_write(ADDRESS_PIVOT_FLOOR, pair[31:0]);
      hold_hclk(60);
      bus_write(ADDRESS_IRQ_STATUS, 32'h20);
      fork
        pix_events(200, 10);
        begin
          delay($urandom_range(1_000, 150_000));
          rst = 1'b1;
          repeat ($urandom_range(1, 40)) @(posedge pix_clk);
          #SKEW;
          rst = 1'b0;
        end
      join
      pix_idle();
      delay(config_limit + 40 * hclk_half);
      bus_read(ADDRESS_STATUS, status);
      check(status[1] === 1'b0, "CONFIG_PENDING clear after a pix_clk reset");
      expect_done(pair !== RESET_PAIR, $sformatf("CONFIG_DONE after a pix_clk reset with pair %0d %08h", pair[32],
                                                 pair[31:0]));
      bus_write(ADDRESS_IRQ_STATUS, 32'h3F);
    end
  endtask

  // hresetn for one to four edges while a write is pending: IRQ_STATUS reads 0 in the first cycle after it, and
  // nothing sets CONFIG_DONE
  task automatic test_config_bus_reset(input int rounds);
    bus_op_t ops[$];
    for (int i = 0; i < rounds; i++) begin
      bus_write(ADDRESS_IRQ_ENABLE, 32'h20);
      bus_write(ADDRESS_PIVOT_FLOOR, $urandom);
      hold_hclk(60);
      bus_write(ADDRESS_CTRL, {31'h0, ~model_enable});
      hold_hclk($urandom_range(6));
      hresetn = 1'b0;
      hold_hclk($urandom_range(1, 4));
      model_reset();
      ops.delete();
      ops.push_back('{ADDRESS_IRQ_STATUS, 1'b0, 32'h0});
      ops.push_back('{ADDRESS_IRQ_ENABLE, 1'b0, 32'h0});
      for (int k = 0; k < 60; k++) begin
        ops.push_back('{ADDRESS_STATUS, 1'b0, 32'h0});
      end
      ops.push_back('{ADDRESS_IRQ_STATUS, 1'b0, 32'h0});
      bus_sequence(ops, 1'b1);
      check(read_results[0] === 32'h0 && read_results[1] === 32'h0,
            $sformatf("IRQ_STATUS %h and IRQ_ENABLE %h in the first cycles after hresetn", read_results[0],
                      read_results[1]));
      for (int k = 2; k < 62; k++) begin
        check(read_results[k][1] === 1'b0, "CONFIG_PENDING after hresetn");
      end
      check(read_results[62][5] === 1'b0, "CONFIG_DONE after hresetn");
      check(read_results[62][31:6] === 26'h0, "IRQ_STATUS bits 31:6 after hresetn");
    end
  endtask

  // A write of CTRL in the first hclk cycle after each reset ends. Before the pix_clk reset the registers hold the
  // reset pair, so only the write sets CONFIG_DONE.
  task automatic test_config_first_cycle(input int rounds);
    bus_op_t ops[$];
    for (int i = 0; i < rounds; i++) begin
      bus_write(ADDRESS_CTRL, 32'h0);
      bus_write(ADDRESS_PIVOT_FLOOR, RESET_PAIR[31:0]);
      hold_hclk(60);
      bus_write(ADDRESS_IRQ_STATUS, 32'h20);
      if (i % 2 == 0) begin
        hresetn = 1'b0;
      end else begin
        rst = 1'b1;
      end
      hold_hclk($urandom_range(2, 6));
      if (i % 2 == 0) begin
        model_reset();
      end
      ops.delete();
      ops.push_back('{ADDRESS_CTRL, 1'b1, 32'h1});
      ops.push_back('{ADDRESS_CTRL, 1'b0, 32'h0});
      ops.push_back('{ADDRESS_STATUS, 1'b0, 32'h0});
      bus_sequence(ops, i % 2 == 0, i % 2 == 1);
      check(read_results[0] === 32'h1, $sformatf("CTRL written in the first cycle after %s",
                                                 (i % 2 == 0) ? "hresetn" : "the pix_clk reset"));
      check(read_results[1][1] === 1'b1, "CONFIG_PENDING after a write in the first cycle");
      hold_hclk(120);
      expect_read(ADDRESS_STATUS, {30'h0, 1'b0, model_busy}, "CONFIG_PENDING clear after the first-cycle write");
      expect_done(1'b1, "CONFIG_DONE after a write in the first cycle");
      check({cfg_enable, cfg_floor} === {1'b1, RESET_PAIR[31:0]}, "pair written in the first cycle in force");
    end
    bus_write(ADDRESS_IRQ_STATUS, 32'h3F);
  endtask

  task automatic config_done_tests();
    test_config_done(40);
    test_config_in_flight(48);
    test_config_write_at_completion(12);
    test_config_set_and_clear(10);
    test_config_pix_reset_race(16);
    test_config_pix_reset(10);
    test_config_bus_reset(12);
    test_config_first_cycle(8);
  endtask

  task automatic crossing_tests(input string clocks);
    $display("Crossing tests with %s", clocks);
    test_config_copy(40);
    test_counters(8);
    test_bus_reset_in_copy(100);
    test_bus_reset_in_counters(30);
    test_pix_reset(40);
    test_short_pix_reset(60);
    test_pix_reset_clear(10);
    test_first_cycle();
    test_pix_reset_link();
    config_done_tests();
  endtask

  initial begin
    note_pair();
    pix_idle();
    repeat (4) @(posedge hclk);
    repeat (4) @(posedge pix_clk);
    #SKEW;
    rst = 1'b0;
    @(posedge hclk);
    #SKEW;
    hresetn = 1'b1;
    delay(config_limit);

    test_reset_values();
    test_read_write();
    test_errors();
    test_interrupts();
    test_set_and_clear();
    test_wrap();
    test_wrap_sets();
    crossing_tests("pix_clk 1.0 ns, hclk 2.506 ns");
    $display("Longest configuration copy %0d ps", worst_config);

    // hclk faster than pix_clk
    clock_setting = 1;
    pix_half = 1150;
    hclk_half = 550;
    config_limit = 300_000;
    counter_limit = 300_000;
    delay(config_limit);
    crossing_tests("pix_clk 2.3 ns, hclk 1.1 ns");

    // Both clocks near the shift period
    clock_setting = 2;
    pix_half = 5000;
    hclk_half = 5003;
    config_limit = 800_000;
    counter_limit = 800_000;
    delay(config_limit);
    test_config_copy(5);
    test_counters(3);
    test_bus_reset_in_copy(40);
    test_bus_reset_in_counters(10);
    test_pix_reset(10);
    test_short_pix_reset(20);
    test_pix_reset_clear(5);
    test_pix_reset_link();

    $display("Captures: %0d configuration, %0d counters. Sets met clears %0d times.", config_captures,
             counter_captures, set_clear_meetings);
    $display("CONFIG_DONE set %0d times, %0d of them met a clear, %0d with the reset pair in force after a race.",
             done_sets, done_set_clear_meetings, race_sets);
    check(window_violations == 0, "no capture near a change of its transfer register");
    check(pair_violations == 0, "every pair in force was written");
    check(copy_violations == 0, "every counter copy was coherent");
    check(status_mismatches == 0, "IRQ_STATUS follows its model at every edge");
    check(irq_mismatches == 0, "irq follows its model at every edge");
    check(reset_output_faults == 0, "hreadyout high, hresp OKAY and irq low during hresetn");
    check(done_pair_faults == 0, "the written pair is in force when CONFIG_DONE is set");
    check(link_order_faults == 0,
          "pix_clk link reset released only after the hclk side saw the hold and its release");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "register block testbench failed");
    end
    $finish;
  end

endmodule
