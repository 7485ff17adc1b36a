--- a/rtl/glm_ahb_regs.sv
+++ b/rtl/glm_ahb_regs.sv
@@ -38,7 +38,7 @@
 );
 
   // ID: the block's name in the upper three bytes, and the version byte, which metal sets (glm_version_pair)
-  localparam logic [31:0] ID_VALUE = 32'h474C4D01;
+  localparam logic [31:0] ID_VALUE = 32'h474C4D02;
   localparam logic [31:0] FLOOR_RESET = 32'h3F800000;
 
   localparam logic [9:0] WORD_ID = 10'h000;
@@ -68,10 +68,10 @@
 
   logic        ctrl_enable;
   logic [31:0] pivot_floor;
-  logic [4:0]  irq_enable;
-  logic [4:0]  irq_status;
-  logic [4:0]  irq_set;
-  logic [4:0]  irq_clear;
+  logic [5:0]  irq_enable;
+  logic [5:0]  irq_status;
+  logic [5:0]  irq_set;
+  logic [5:0]  irq_clear;
   logic [31:0] read_value;
 
   logic        bus_hold;
@@ -88,6 +88,8 @@
   logic        config_acknowledge;
   logic        config_dirty;
   logic        config_in_flight;
+  logic        config_pending;
+  logic        config_pending_last;
   logic        config_not_reset;
   logic [32:0] config_in_force;
 
@@ -146,16 +148,16 @@
         pivot_floor <= hwdata;
       end
       if (write_phase && phase_word == WORD_IRQ_ENABLE) begin
-        irq_enable <= hwdata[4:0];
+        irq_enable <= hwdata[5:0];
       end
     end
   end
 
   // Interrupt status, a set wins over a clear
-  assign irq_clear = (write_phase && phase_word == WORD_IRQ_STATUS) ? hwdata[4:0] : 5'b00000;
+  assign irq_clear = (write_phase && phase_word == WORD_IRQ_STATUS) ? hwdata[5:0] : 6'b000000;
 
   always_comb begin
-    irq_set = 5'b00000;
+    irq_set = 6'b000000;
     if (counter_capture && !first_copy) begin
       irq_set[0] = (counter_transfer[15:0] != counter_copy[15:0]);
       irq_set[1] = (counter_transfer[79:64] != counter_copy[79:64]);
@@ -163,6 +165,8 @@
       irq_set[3] = (counter_transfer[31:16] != counter_copy[31:16]);
       irq_set[4] = (counter_transfer[95:80] != counter_copy[95:80]);
     end
+    // CONFIG_DONE: the edge after the one at which CONFIG_PENDING fell
+    irq_set[5] = config_pending_last & ~config_pending;
   end
 
   always_ff @(posedge hclk) begin
@@ -200,9 +204,9 @@
       WORD_ID: read_value = {ID_VALUE[31:8], version};
       WORD_CTRL: read_value = {31'b0, ctrl_enable};
       WORD_PIVOT_FLOOR: read_value = pivot_floor;
-      WORD_IRQ_ENABLE: read_value = {27'b0, irq_enable};
-      WORD_IRQ_STATUS: read_value = {27'b0, irq_status};
-      WORD_STATUS: read_value = {30'b0, config_dirty | config_in_flight, counter_copy[96]};
+      WORD_IRQ_ENABLE: read_value = {26'b0, irq_enable};
+      WORD_IRQ_STATUS: read_value = {26'b0, irq_status};
+      WORD_STATUS: read_value = {30'b0, config_pending, counter_copy[96]};
       WORD_SWATHS: read_value = {16'b0, counter_copy[15:0]};
       WORD_LINES_DISCARDED: read_value = {16'b0, counter_copy[31:16]};
       WORD_MARKER_ERRORS: read_value = {16'b0, counter_copy[47:32]};
@@ -291,6 +295,17 @@
     end
   end
 
+  // CONFIG_PENDING as STATUS reads it, and its value one hclk edge before, whose fall sets IRQ_STATUS.CONFIG_DONE
+  assign config_pending = config_dirty | config_in_flight;
+
+  always_ff @(posedge hclk) begin
+    if (bus_reset) begin
+      config_pending_last <= 1'b0;
+    end else begin
+      config_pending_last <= config_pending;
+    end
+  end
+
   // Counters and busy
   // busy takes two stages, so that each copy holds busy and the counters as of the same input cycle.
   always_ff @(posedge clk) begin
