--- a/rtl/glm_ahb_regs.sv
+++ b/rtl/glm_ahb_regs.sv
@@ -66,10 +66,10 @@
 
   logic        ctrl_enable;
   logic [31:0] pivot_floor;
-  logic [3:0]  irq_enable;
-  logic [3:0]  irq_status;
-  logic [3:0]  irq_set;
-  logic [3:0]  irq_clear;
+  logic [4:0]  irq_enable;
+  logic [4:0]  irq_status;
+  logic [4:0]  irq_set;
+  logic [4:0]  irq_clear;
   logic [31:0] read_value;
 
   logic        bus_hold;
@@ -144,21 +144,22 @@
         pivot_floor <= hwdata;
       end
       if (write_phase && phase_word == WORD_IRQ_ENABLE) begin
-        irq_enable <= hwdata[3:0];
+        irq_enable <= hwdata[4:0];
       end
     end
   end
 
   // Interrupt status, a set wins over a clear
-  assign irq_clear = (write_phase && phase_word == WORD_IRQ_STATUS) ? hwdata[3:0] : 4'b0000;
+  assign irq_clear = (write_phase && phase_word == WORD_IRQ_STATUS) ? hwdata[4:0] : 5'b00000;
 
   always_comb begin
-    irq_set = 4'b0000;
+    irq_set = 5'b00000;
     if (counter_capture && !first_copy) begin
       irq_set[0] = (counter_transfer[15:0] != counter_copy[15:0]);
       irq_set[1] = (counter_transfer[79:64] != counter_copy[79:64]);
       irq_set[2] = (counter_transfer[47:32] != counter_copy[47:32]);
       irq_set[3] = (counter_transfer[31:16] != counter_copy[31:16]);
+      irq_set[4] = (counter_transfer[95:80] != counter_copy[95:80]);
     end
   end
 
@@ -188,8 +189,8 @@
       WORD_ID: read_value = ID_VALUE;
       WORD_CTRL: read_value = {31'b0, ctrl_enable};
       WORD_PIVOT_FLOOR: read_value = pivot_floor;
-      WORD_IRQ_ENABLE: read_value = {28'b0, irq_enable};
-      WORD_IRQ_STATUS: read_value = {28'b0, irq_status};
+      WORD_IRQ_ENABLE: read_value = {27'b0, irq_enable};
+      WORD_IRQ_STATUS: read_value = {27'b0, irq_status};
       WORD_STATUS: read_value = {30'b0, config_dirty | config_in_flight, counter_copy[96]};
       WORD_SWATHS: read_value = {16'b0, counter_copy[15:0]};
       WORD_LINES_DISCARDED: read_value = {16'b0, counter_copy[31:16]};
