RTL change of release 1.2: IRQ_ENABLE[2] enables the key-error interrupt, and CAP[25] reads 1. Applied by make eco-src after the patches of release 1.1.

diff -ruN a/rtl/tmu_ahb_regs.sv b/rtl/tmu_ahb_regs.sv
--- a/rtl/tmu_ahb_regs.sv
+++ b/rtl/tmu_ahb_regs.sv
@@ -49,9 +49,10 @@
   localparam logic [7:0]  CAP_MAX_R    = 8'd64;
   localparam logic [8:0]  CAP_MAX_N    = 9'd256;
   localparam logic        CAP_THRESHOLD = 1'b1;
+  localparam logic        CAP_KEY_ERROR_IRQ = 1'b1;
 
   logic        busy;
-  logic [1:0]  irq_enable;
+  logic [2:0]  irq_enable;
   logic [8:0]  tokens;
   logic [6:0]  merge;
   logic [4:0]  beats;
@@ -187,9 +188,9 @@
 
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
-      irq_enable <= 2'b00;
+      irq_enable <= 3'b000;
     end else if (plain_write_phase & (data_index == REG_IRQ_ENABLE)) begin
-      irq_enable <= hwdata[1:0];
+      irq_enable <= hwdata[2:0];
     end
   end
 
@@ -265,16 +266,18 @@
     end
   end
 
-  assign irq = (status_done & irq_enable[0]) | (status_aborted & irq_enable[1]);
+  assign irq = (status_done & irq_enable[0])
+             | (status_aborted & irq_enable[1])
+             | (status_key_error & irq_enable[2]);
 
   // read data
   always_comb begin
     hrdata = 32'd0;
     if (read_phase) begin
       case (data_index)
-        REG_CAP:        hrdata = {7'd0, CAP_THRESHOLD, 3'd0, CAP_MAX_N, CAP_MAX_R, CAP_LANES};
+        REG_CAP:        hrdata = {6'd0, CAP_KEY_ERROR_IRQ, CAP_THRESHOLD, 3'd0, CAP_MAX_N, CAP_MAX_R, CAP_LANES};
         REG_STATUS:     hrdata = {27'd0, status_key_error, status_aborted, status_done, core_in_reset, busy};
-        REG_IRQ_ENABLE: hrdata = {30'd0, irq_enable};
+        REG_IRQ_ENABLE: hrdata = {29'd0, irq_enable};
         REG_TOKENS:     hrdata = {23'd0, tokens};
         REG_MERGE:      hrdata = {25'd0, merge};
         REG_BEATS:      hrdata = {27'd0, beats};
