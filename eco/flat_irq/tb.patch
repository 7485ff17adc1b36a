--- a/tb/sardana_glm_tb.sv
+++ b/tb/sardana_glm_tb.sv
@@ -1231,25 +1231,25 @@
   endtask
 
   // IRQ_STATUS from the counters, with no clear since reset
-  task automatic check_interrupts(string label, logic [3:0] enable);
-    logic [3:0] expected;
-    expected = {builder.model.lines_discarded != 0, builder.model.marker_errors != 0, window_check.dropped() != 0,
-                builder.model.swaths != 0};
-    expect_register(ADDRESS_IRQ_STATUS, 32'hF, 32'(expected), {label, " IRQ_STATUS"});
+  task automatic check_interrupts(string label, logic [4:0] enable);
+    logic [4:0] expected;
+    expected = {window_check.flat_delivered != 0, builder.model.lines_discarded != 0, builder.model.marker_errors != 0,
+                window_check.dropped() != 0, builder.model.swaths != 0};
+    expect_register(ADDRESS_IRQ_STATUS, 32'h1F, 32'(expected), {label, " IRQ_STATUS"});
     @(negedge hclk);
     if (irq !== |(expected & enable)) begin
       fail($sformatf("%s: irq %b with IRQ_STATUS %b and IRQ_ENABLE %b", label, irq, expected, enable));
     end
 
     // each enable bit alone
-    for (int i = 0; i <= 4; i++) begin
-      ahb_write(ADDRESS_IRQ_ENABLE, (i < 4) ? (32'd1 << i) : 32'd0);
+    for (int i = 0; i <= 5; i++) begin
+      ahb_write(ADDRESS_IRQ_ENABLE, (i < 5) ? (32'd1 << i) : 32'd0);
       repeat (3) @(negedge hclk);
-      if (irq !== ((i < 4) ? expected[i] : 1'b0)) begin
+      if (irq !== ((i < 5) ? expected[i] : 1'b0)) begin
         fail($sformatf("%s: irq %b with IRQ_STATUS %b and IRQ_ENABLE bit %0d alone", label, irq, expected, i));
       end
     end
-    ahb_write(ADDRESS_IRQ_ENABLE, {28'd0, enable});
+    ahb_write(ADDRESS_IRQ_ENABLE, {27'd0, enable});
   endtask
 
   // Runs
@@ -1926,6 +1926,301 @@
     end
   endtask
 
+  // IRQ_STATUS bit 4 FLAT and IRQ_ENABLE bit 4, from release 1.2
+  task automatic run_flat_irq();
+    logic [4:0] expected;
+    logic [15:0] held;
+    int flat_count;
+
+    expect_register(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE reset");
+    expect_register(ADDRESS_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS reset");
+    ahb_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF);
+    expect_register(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h1F, "IRQ_ENABLE other bits");
+
+    // windows that are not flat set SWATH_DONE and leave FLAT
+    configure(1'b1, FP_ONE, 4'h0);
+    ready_period = 4;
+    builder.push_swath(glm_pixels::RANDOM, 121, 32, 1'b1, LINE_BEATS);
+    wait_quiet(20000);
+    check_counters("flat_irq, no flat window");
+    if (window_check.windows_delivered != WINDOWS || window_check.flat_delivered != 0) begin
+      fail("the first swath did not give 63 windows that are not flat");
+    end
+    expect_register(ADDRESS_IRQ_STATUS, 32'hFFFF_FFFF, 32'h1, "IRQ_STATUS after windows that are not flat");
+    ahb_write(ADDRESS_IRQ_ENABLE, 32'h10);
+    flat_irq_level(1'b0, "IRQ_ENABLE bit 4 alone with SWATH_DONE set");
+    ahb_write(ADDRESS_IRQ_STATUS, 32'h1F);
+    expect_register(ADDRESS_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS cleared");
+
+    // Under an infinite floor every window is flat. Sets and clears meet in the first burst.
+    builder.push_command(glm_stream_builder::COMMAND_FLOOR, 32'h7F80_0000);
+    builder.push_swath(glm_pixels::RANDOM, 122, 48, 1'b1, LINE_BEATS);
+    wait_windows(WINDOWS + 3);
+    flat_set_and_clear(200);
+
+    // FLAT alone, against each enable
+    wait_windows(2 * WINDOWS);
+    wait_ns(300.0);
+    expect_register(ADDRESS_FLAT_WINDOWS, 32'hFFFF, 32'(window_check.flat_delivered), "FLAT_WINDOWS after a burst");
+    expect_register(ADDRESS_IRQ_STATUS, 32'hFFFF_FFFF, 32'h10, "IRQ_STATUS after a burst of flat windows");
+    flat_irq_level(1'b1, "IRQ_ENABLE bit 4 with FLAT set");
+    ahb_write(ADDRESS_IRQ_ENABLE, 32'h0F);
+    flat_irq_level(1'b0, "IRQ_ENABLE bits 3:0 with FLAT alone set");
+    ahb_write(ADDRESS_IRQ_ENABLE, 32'h10);
+    flat_irq_level(1'b1, "IRQ_ENABLE bit 4 set again");
+
+    // writing 0 leaves FLAT, writing 1 clears it
+    ahb_write(ADDRESS_IRQ_STATUS, 32'hFFFF_FFEF);
+    expect_register(ADDRESS_IRQ_STATUS, 32'hFFFF_FFFF, 32'h10, "IRQ_STATUS after writing 0 to FLAT");
+    flat_irq_level(1'b1, "FLAT after writing 0 to it");
+    ahb_write(ADDRESS_IRQ_STATUS, 32'h10);
+    flat_irq_level(1'b0, "FLAT cleared");
+    expect_register(ADDRESS_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after writing 1 to FLAT");
+
+    // hresetn in the second burst, twice
+    ahb_write(ADDRESS_IRQ_ENABLE, 32'h1F);
+    wait_windows(2 * WINDOWS + 20);
+    expect_register(ADDRESS_IRQ_STATUS, 32'h10, 32'h10, "FLAT in the second burst");
+    flat_hreset_reads();
+    flat_hreset_write();
+    // windows taken from here on land in copies after the first
+    wait_ns(50.0);
+    flat_count = window_check.flat_delivered;
+    builder.model_enable = 1'b0;
+    builder.model_floor = FP_ONE;
+    wait_quiet(20000);
+    check_counters("flat_irq after hresetn");
+    if (window_check.flat_delivered == flat_count) begin
+      fail("no flat window was taken after hresetn");
+    end
+    expect_register(ADDRESS_IRQ_STATUS, 32'h10, 32'h10, "FLAT from the windows after hresetn");
+    flat_irq_level(1'b1, "FLAT enabled by the write in the first cycle after hresetn");
+
+    // pix_rst_n takes the counters to zero, which sets the bits of those that were not zero
+    ahb_write(ADDRESS_IRQ_STATUS, 32'h1F);
+    expect_register(ADDRESS_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS before pix_rst_n");
+    expected = {window_check.flat_delivered != 0, builder.model.lines_discarded != 0, builder.model.marker_errors != 0,
+                window_check.dropped() != 0, builder.model.swaths != 0};
+    held = 16'(window_check.flat_delivered);
+    builder.push_pix_reset(40);
+    builder.push_idle(int'(400.0 / pix_period_ns));
+    flat_pix_reset_reads(held);
+    drain_stream();
+    check_counters("flat_irq after pix_rst_n");
+    expect_register(ADDRESS_IRQ_STATUS, 32'hFFFF_FFFF, 32'(expected), "IRQ_STATUS after pix_rst_n");
+    flat_irq_level(1'b1, "FLAT set by pix_rst_n");
+  endtask
+
+  task automatic wait_windows(int count);
+    while (window_check.windows_delivered < count) begin
+      @(negedge pix_clk);
+    end
+  endtask
+
+  task automatic flat_irq_level(logic level, string label);
+    repeat (2) @(negedge hclk);
+    if (irq !== level) begin
+      fail($sformatf("%s: irq %b, expected %b", label, irq, level));
+    end
+  endtask
+
+  // Writes of 1 to FLAT in every hclk cycle while flat windows are taken, with IRQ_ENABLE bit 4 alone. Each set
+  // then meets a clear, so FLAT is high for one cycle and irq for the cycle after it.
+  task automatic flat_set_and_clear(int writes);
+    int pulses;
+    int flat_first;
+    int flat_last;
+    pulses = 0;
+    ahb_acquire();
+    for (int i = 0; i <= writes + 2; i++) begin
+      @(negedge hclk);
+      if (i < writes) begin
+        hsel = 1'b1;
+        haddr = ADDRESS_IRQ_STATUS;
+        htrans = HTRANS_NONSEQ;
+        hwrite = 1'b1;
+        hsize = 3'd2;
+      end else begin
+        ahb_idle_bus();
+      end
+      hwdata = 32'h10;
+      // A flat window taken between these two points shows in IRQ_STATUS within 200 ns, at an edge that ends a write.
+      if (i == 1) begin
+        flat_first = window_check.flat_delivered;
+      end
+      if (i == writes - 90) begin
+        flat_last = window_check.flat_delivered;
+      end
+      #(HCLK_PERIOD_NS / 4.0);
+      if (i >= 1 && i <= writes && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
+        fail("a write to IRQ_STATUS was not zero-wait OKAY");
+      end
+      if (i >= 3 && irq === 1'b1) begin
+        pulses++;
+      end
+    end
+    ahb_lock = 1'b0;
+    $display("flat_irq: %0d irq cycles in %0d writes of 1 to FLAT, %0d flat windows taken inside", pulses, writes,
+             flat_last - flat_first);
+    if (flat_last == flat_first) begin
+      fail("no flat window was taken inside the writes to FLAT");
+    end else if (pulses == 0) begin
+      fail("FLAT set in cycles with a write of 1 to it never reached irq");
+    end
+  endtask
+
+  // hresetn in mid-burst, then a read of IRQ_ENABLE in the first cycle and of IRQ_STATUS in each cycle up to the
+  // edge that loads the first counter copy, which sets nothing
+  task automatic flat_hreset_reads();
+    ahb_acquire();
+    @(negedge hclk);
+    hresetn = 1'b0;
+    repeat (3) begin
+      @(negedge hclk);
+      if (hreadyout !== 1'b1 || hresp !== 1'b0 || irq !== 1'b0) begin
+        fail($sformatf("hreadyout %b, hresp %b and irq %b during hresetn", hreadyout, hresp, irq));
+      end
+    end
+    hresetn = 1'b1;
+    hsel = 1'b1;
+    haddr = ADDRESS_IRQ_ENABLE;
+    htrans = HTRANS_NONSEQ;
+    hwrite = 1'b0;
+    hsize = 3'd2;
+    // data phase of the read taken at hclk edge number edge_number, the first with hresetn high being 1
+    for (int edge_number = 1; edge_number <= FIRST_COPY_EDGE + 1; edge_number++) begin
+      @(negedge hclk);
+      if (edge_number < FIRST_COPY_EDGE) begin
+        haddr = ADDRESS_IRQ_STATUS;
+      end else if (edge_number == FIRST_COPY_EDGE) begin
+        haddr = ADDRESS_FLAT_WINDOWS;
+      end else begin
+        ahb_idle_bus();
+      end
+      #(HCLK_PERIOD_NS / 4.0);
+      if (edge_number <= FIRST_COPY_EDGE && hrdata !== 32'h0) begin
+        fail($sformatf("%s reads %h after hclk edge %0d of hresetn high",
+                       (edge_number == 1) ? "IRQ_ENABLE" : "IRQ_STATUS", hrdata, edge_number));
+      end
+      if (edge_number > FIRST_COPY_EDGE && hrdata[15:0] === 16'h0) begin
+        fail("FLAT_WINDOWS reads 0 after the first counter copy");
+      end
+      if (irq !== 1'b0) begin
+        fail($sformatf("irq high after hclk edge %0d of hresetn high", edge_number));
+      end
+    end
+    ahb_lock = 1'b0;
+  endtask
+
+  // hresetn, then a write of IRQ_ENABLE bit 4 in the first cycle and a read of it in the next transfer
+  task automatic flat_hreset_write();
+    ahb_acquire();
+    @(negedge hclk);
+    hresetn = 1'b0;
+    repeat (2) begin
+      @(negedge hclk);
+    end
+    hresetn = 1'b1;
+    hsel = 1'b1;
+    haddr = ADDRESS_IRQ_ENABLE;
+    htrans = HTRANS_NONSEQ;
+    hwrite = 1'b1;
+    hsize = 3'd2;
+    @(negedge hclk);
+    hwdata = 32'h10;
+    hwrite = 1'b0;
+    #(HCLK_PERIOD_NS / 4.0);
+    if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("write in the first cycle after hresetn was not zero-wait OKAY");
+    @(negedge hclk);
+    ahb_idle_bus();
+    #(HCLK_PERIOD_NS / 4.0);
+    if (hrdata !== 32'h10) begin
+      fail($sformatf("IRQ_ENABLE written in the first cycle after hresetn reads %h", hrdata));
+    end
+    ahb_lock = 1'b0;
+  endtask
+
+  // FLAT_WINDOWS and IRQ_STATUS read in turn, in every hclk cycle, from the start of a pix_clk reset until both
+  // show the return to zero. Both change at the same edge, and neither before pix_rst_n rises.
+  task automatic flat_pix_reset_reads(logic [15:0] held);
+    logic [11:0] address;
+    logic read_count;
+    logic risen;
+    logic first_cycle;
+    logic count_zero;
+    logic flat_set;
+    int edges_after;
+    int count_edge;
+    int flat_edge;
+    if (held == 0) begin
+      fail("FLAT_WINDOWS is 0 before pix_rst_n");
+    end
+    ahb_acquire();
+    while (pix_rst_n !== 1'b0) begin
+      @(negedge hclk);
+    end
+    hsel = 1'b1;
+    htrans = HTRANS_NONSEQ;
+    hwrite = 1'b0;
+    hsize = 3'd2;
+    address = ADDRESS_FLAT_WINDOWS;
+    haddr = address;
+    risen = 1'b0;
+    count_zero = 1'b0;
+    flat_set = 1'b0;
+    edges_after = 0;
+    while (!(count_zero && flat_set) && edges_after <= 82) begin
+      @(posedge hclk);
+      first_cycle = !risen && pix_rst_n === 1'b1;
+      risen = risen || pix_rst_n === 1'b1;
+      edges_after += int'(risen);
+      read_count = (address == ADDRESS_FLAT_WINDOWS);
+      @(negedge hclk);
+      address = read_count ? ADDRESS_IRQ_STATUS : ADDRESS_FLAT_WINDOWS;
+      haddr = address;
+      #(HCLK_PERIOD_NS / 4.0);
+      if (read_count) begin
+        if (hrdata === 32'h0) begin
+          if (!risen || first_cycle) begin
+            fail($sformatf("FLAT_WINDOWS reads 0 %s", risen ? "in the first cycle after pix_rst_n" :
+                           "while pix_rst_n is low"));
+          end
+          if (!count_zero) begin
+            count_edge = edges_after;
+          end
+          count_zero = 1'b1;
+        end else if (hrdata === {16'h0, held}) begin
+          if (count_zero || flat_set) begin
+            fail($sformatf("FLAT_WINDOWS reads %h after FLAT_WINDOWS 0 or FLAT", hrdata));
+          end
+        end else begin
+          fail($sformatf("FLAT_WINDOWS reads %h around pix_rst_n, %h or 0 expected", hrdata, held));
+        end
+      end else begin
+        if (hrdata[4] === 1'b1) begin
+          if (!risen || first_cycle) begin
+            fail($sformatf("IRQ_STATUS reads %h %s", hrdata, risen ? "in the first cycle after pix_rst_n" :
+                           "while pix_rst_n is low"));
+          end
+          if (!flat_set) begin
+            flat_edge = edges_after;
+          end
+          flat_set = 1'b1;
+        end else if (count_zero || flat_set) begin
+          fail($sformatf("IRQ_STATUS reads %h after FLAT_WINDOWS 0 or FLAT", hrdata));
+        end
+      end
+    end
+    ahb_idle_bus();
+    ahb_lock = 1'b0;
+    if (count_zero && flat_set) begin
+      $display("flat_irq: FLAT_WINDOWS read 0 at hclk edge %0d and FLAT at edge %0d after pix_rst_n rose",
+               count_edge, flat_edge);
+    end else begin
+      fail("FLAT_WINDOWS 0 and FLAT not seen within 200 ns after pix_rst_n rose");
+    end
+  endtask
+
   // Main
 
   initial begin
@@ -1968,10 +2263,16 @@
       "back_to_back": run_back_to_back();
       "markers": run_markers();
       "flat": run_flat();
-      "regs": run_regs();
+      "regs": begin
+        // the ECO's interrupt cases follow from a fresh reset, since the bench runs at most twelve tests
+        run_regs();
+        reset_all();
+        run_flat_irq();
+      end
       "gaps": run_gaps();
       "random_ready": run_random_ready();
       "extremes": run_extremes();
+      "flat_irq": run_flat_irq();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
--- a/tb/unit/glm_ahb_regs_tb.sv
+++ b/tb/unit/glm_ahb_regs_tb.sv
@@ -132,8 +132,8 @@
   // Register model of the hclk side
   logic        model_enable = 1'b0;
   logic [31:0] model_floor = 32'h3F80_0000;
-  logic [3:0]  model_irq_enable = '0;
-  logic [3:0]  w1c_mask = '0;
+  logic [4:0]  model_irq_enable = '0;
+  logic [4:0]  w1c_mask = '0;
   bit          allowed_pair [logic [32:0]];
 
   function automatic void note_pair();
@@ -307,8 +307,8 @@
   // Interrupt model
   // A bit is set at the edge where its counter's copy changes, unless that edge takes the first copy after hresetn.
   logic [96:0] previous_copy = '0;
-  logic [3:0]  model_status = '0;
-  logic [3:0]  pending_clear = '0;
+  logic [4:0]  model_status = '0;
+  logic [4:0]  pending_clear = '0;
   logic        first_copy_pending = 1'b1;
   logic        capture_seen = 1'b0;
   logic        previous_irq_model = 1'b0;
@@ -325,7 +325,7 @@
 
   always @(negedge hclk) begin
     logic [96:0] copy_now;
-    logic [3:0]  set_bits;
+    logic [4:0]  set_bits;
     copy_now = dut.counter_copy;
     if (reset_edge) begin
       model_status = '0;
@@ -337,6 +337,7 @@
         set_bits[1] = copy_now[79:64] != previous_copy[79:64];
         set_bits[2] = copy_now[47:32] != previous_copy[47:32];
         set_bits[3] = copy_now[31:16] != previous_copy[31:16];
+        set_bits[4] = copy_now[95:80] != previous_copy[95:80];
       end
       if (capture_seen) begin
         first_copy_pending = 1'b0;
@@ -387,7 +388,7 @@
     case (address[11:2])
       10'h001: model_enable = data[0];
       10'h002: model_floor = data;
-      10'h003: model_irq_enable = data[3:0];
+      10'h003: model_irq_enable = data[4:0];
       default: ;
     endcase
     note_pair();
@@ -418,7 +419,7 @@
       if (i > 0 && ops[i-1].write) begin
         hwdata = ops[i-1].data;
         if (ops[i-1].address[11:2] == 10'h004) begin
-          w1c_mask = ops[i-1].data[3:0];
+          w1c_mask = ops[i-1].data[4:0];
         end
       end else begin
         hwdata = $urandom;
@@ -627,7 +628,7 @@
     bus_write(ADDRESS_CTRL, 32'hFFFF_FFFF);
     expect_read(ADDRESS_CTRL, 32'h1, "CTRL keeps bit 0");
     bus_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFF5);
-    expect_read(ADDRESS_IRQ_ENABLE, 32'h5, "IRQ_ENABLE keeps bits 3:0");
+    expect_read(ADDRESS_IRQ_ENABLE, 32'h15, "IRQ_ENABLE keeps bits 4:0");
     bus_write(ADDRESS_IRQ_ENABLE, 32'h0);
 
     // Writes and reads back to back, each read in the transfer after its write
@@ -644,7 +645,7 @@
       bus_sequence(ops);
       check(read_results[0] === value, "PIVOT_FLOOR read right after its write");
       check(read_results[1] === {31'h0, ~value[0]}, "CTRL read right after its write");
-      check(read_results[2] === {28'h0, value[3:0]}, "IRQ_ENABLE read right after its write");
+      check(read_results[2] === {27'h0, value[4:0]}, "IRQ_ENABLE read right after its write");
     end
 
     // Read-only and unlisted registers ignore writes
@@ -741,16 +742,16 @@
       expect_read(ADDRESS_STATUS, {30'h0, 1'b0, model_busy}, "STATUS.BUSY follows busy");
       bus_write(ADDRESS_IRQ_STATUS, $urandom);
     end
-    bus_write(ADDRESS_IRQ_STATUS, 32'hF);
+    bus_write(ADDRESS_IRQ_STATUS, 32'h1F);
     expect_read(ADDRESS_IRQ_STATUS, 32'h0, "IRQ_STATUS cleared");
   endtask
 
   // Each interrupt source alone, and irq within two cycles of a change of IRQ_STATUS or IRQ_ENABLE
   task automatic test_interrupts();
-    int index [4] = '{0, 4, 2, 1};
-    bus_write(ADDRESS_IRQ_STATUS, 32'hF);
+    int index [5] = '{0, 4, 2, 1, 5};
+    bus_write(ADDRESS_IRQ_STATUS, 32'h1F);
     bus_write(ADDRESS_IRQ_ENABLE, 32'h0);
-    for (int bit_index = 0; bit_index < 4; bit_index++) begin
+    for (int bit_index = 0; bit_index < 5; bit_index++) begin
       pix_pulse_one(index[bit_index], 3);
       delay(counter_limit);
       expect_read(ADDRESS_IRQ_STATUS, 32'(1 << bit_index), "single IRQ_STATUS bit");
@@ -767,11 +768,10 @@
       bus_write(ADDRESS_IRQ_ENABLE, 32'h0);
     end
 
-    // WINDOWS_DONE and FLAT_WINDOWS have no interrupt
+    // WINDOWS_DONE has no interrupt
     pix_pulse_one(3, 1);
-    pix_pulse_one(5, 1);
     delay(counter_limit);
-    expect_read(ADDRESS_IRQ_STATUS, 32'h0, "no interrupt from WINDOWS_DONE or FLAT_WINDOWS");
+    expect_read(ADDRESS_IRQ_STATUS, 32'h0, "no interrupt from WINDOWS_DONE");
     check_counters("single pulses");
   endtask
 
@@ -780,14 +780,14 @@
     bus_op_t ops[$];
     int start;
     start = set_clear_meetings;
-    bus_write(ADDRESS_IRQ_ENABLE, 32'hF);
+    bus_write(ADDRESS_IRQ_ENABLE, 32'h1F);
     fork
       pix_events(20000, 20);
       begin
         for (int i = 0; i < 300; i++) begin
           ops.delete();
           for (int k = 0; k < 30; k++) begin
-            ops.push_back('{ADDRESS_IRQ_STATUS, 1'b1, 32'($urandom_range(15))});
+            ops.push_back('{ADDRESS_IRQ_STATUS, 1'b1, 32'($urandom_range(31))});
           end
           bus_sequence(ops);
         end
@@ -795,7 +795,7 @@
     join
     delay(counter_limit);
     check(set_clear_meetings > start, $sformatf("sets met clears %0d times", set_clear_meetings - start));
-    bus_write(ADDRESS_IRQ_STATUS, 32'hF);
+    bus_write(ADDRESS_IRQ_STATUS, 32'h1F);
     check_counters("after set and clear");
   endtask
 
@@ -948,7 +948,7 @@
       check_counters("counters after the pix_clk reset");
       hold_hclk(20);
       expect_read(ADDRESS_STATUS, {30'h0, 1'b0, model_busy}, "CONFIG_PENDING clear after the pix_clk reset");
-      bus_write(ADDRESS_IRQ_STATUS, 32'hF);
+      bus_write(ADDRESS_IRQ_STATUS, 32'h1F);
     end
   endtask
 
