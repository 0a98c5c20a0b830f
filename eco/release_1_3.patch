Release 1.3: CTRL bit 1 IRQ_FORCE and CONFIG.REVISION 3, applied by make to a copy of rtl/, tb/ and model/.

--- a/model/scar_model.py
+++ b/model/scar_model.py
@@ -86,6 +86,7 @@
         self.lanes = lanes
         self.enable = 0
         self.irq_enable = 0
+        self.irq_force = 0
         self.ridge = ONE
         self.window_len = WINDOW_LIMIT
         self.exp = [(0, 0)] * WINDOW_LIMIT
@@ -115,6 +116,7 @@
         data &= 0xFFFFFFFF
         if address == CTRL:
             self.set_enable(data & 1)
+            self.irq_force = (data >> 1) & 1
         elif address == STATUS:
             self.status &= ~(data & 0x3F)
             if data & OVERRUN:
@@ -161,7 +163,7 @@
     def read(self, address):
         address &= 0xFFC
         if address == CTRL:
-            return self.enable
+            return self.enable | (self.irq_force << 1)
         if address == STATUS:
             return self.status_word()
         if address == IRQ_ENABLE:
@@ -185,6 +187,9 @@
             return self.coef_view()[(address - COEF_BASE) // 4]
         return None
 
+    def irq_level(self):
+        return int(bool(self.status & self.irq_enable) or bool(self.irq_force))
+
     def status_word(self):
         word = self.status
         word |= self.active_set << 8
--- a/rtl/scar_regs.v
+++ b/rtl/scar_regs.v
@@ -54,7 +54,7 @@
   wire [7:0] revision;
 
   scar_revision #(
-    .VALUE (8'd2)
+    .VALUE (8'd3)
   ) u_revision (
     .revision (revision)
   );
@@ -213,17 +213,21 @@
   end
 
   // CONTROL REGISTERS
+  // CTRL.IRQ_FORCE (bit 1) holds the interrupt asserted for a software test of the interrupt line.
   reg [5:0] irq_enable_q;
   reg [6:0] window_q;
+  reg irq_force_q;
 
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       enable_q <= 1'b0;
+      irq_force_q <= 1'b0;
       irq_enable_q <= 6'd0;
       window_q <= WINDOW_RESET;
     end else begin
       if (accepted_write & is_ctrl_q) begin
         enable_q <= wdata_q[0];
+        irq_force_q <= wdata_q[1];
       end
       if (accepted_write & is_irq_enable_q) begin
         irq_enable_q <= wdata_q[5:0];
@@ -309,7 +313,7 @@
       end else if (event_overrun & ~dropped_full) begin
         dropped_q <= dropped_q + 16'd1;
       end
-      irq_q <= |(sticky_q & irq_enable_q);
+      irq_q <= (|(sticky_q & irq_enable_q)) | irq_force_q;
     end
   end
 
@@ -317,7 +321,7 @@
   wire [31:0] status_word = {dropped_q, 4'd0, refit_busy, set1_valid, set0_valid, active_set, 2'd0, sticky_q};
   wire [3:0] exp_entry = exp_table[{word_q[5:0], 2'b00} +: 4];
 
-  wire [31:0] local_rdata = ({32{is_ctrl_q}} & {31'd0, enable_q})
+  wire [31:0] local_rdata = ({32{is_ctrl_q}} & {30'd0, irq_force_q, enable_q})
                           | ({32{is_status_q}} & status_word)
                           | ({32{is_irq_enable_q}} & {26'd0, irq_enable_q})
                           | ({32{is_config_q}} & {16'd0, revision, 5'd0, LANE_COUNT})
