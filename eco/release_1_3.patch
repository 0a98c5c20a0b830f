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
--- a/tb/scar_tb_apb.svh
+++ b/tb/scar_tb_apb.svh
@@ -23,7 +23,7 @@
 localparam int STATUS_REFIT_BUSY = 11;
 
 localparam logic [31:0] RIDGE_ONE = 32'h3F80_0000;
-localparam logic [7:0] REVISION = 8'd2;  // release 1.2
+localparam logic [7:0] REVISION = 8'd3;  // release 1.3
 
 // Lane count that the top was built with, from +lanes. CONFIG and the model's cases are held to it.
 int solver_lanes = 1;
@@ -221,3 +221,53 @@
   if (irq !== level)
     fail("irq", $sformatf("irq still %b %0d pclk cycles after it should be %b", irq, pclk_cycles, level));
 endtask
+
+// IRQ_FORCE
+// A write completes at the fourth rising pclk edge after the core performs it or later, and irq follows IRQ_FORCE
+// by the fourth, so irq must show the written bit once the CTRL write has completed.
+localparam logic [31:0] CTRL_IRQ_FORCE = 32'h2;
+localparam int IRQ_PCLK_LIMIT = 4;
+localparam int IRQ_RETURN_PCLK_LIMIT = 5;
+
+task automatic expect_irq_steady(input bit level, input int pclk_cycles, input string when);
+  for (int waited = 0; waited <= pclk_cycles; waited++) begin
+    if (irq !== level) begin
+      fail("irq", $sformatf("%s: irq is %b %0d pclk cycles on, expected %b", when, irq, waited, level));
+      return;
+    end
+    if (waited < pclk_cycles)
+      @(negedge pclk);
+  end
+endtask
+
+task automatic write_ctrl(input logic [31:0] data, input bit irq_level, input string when);
+  reg_write(ADDR_CTRL, data);
+  expect_irq_steady(irq_level, IRQ_PCLK_LIMIT, $sformatf("%s, after CTRL = 0x%08h completed", when, data));
+endtask
+
+// Forked before the reset asserts. While rst_n is low, irq must fall within IRQ_PCLK_LIMIT pclk cycles and stay low.
+task automatic expect_irq_cleared_by_core_reset(input string when);
+  realtime fall_time;
+  @(negedge rst_n);
+  fall_time = $realtime;
+  while (!rst_n) begin
+    @(negedge pclk or posedge rst_n);
+    if (!rst_n && $realtime - fall_time >= IRQ_PCLK_LIMIT * pclk_period_ns && irq !== 1'b0) begin
+      fail("irq", $sformatf("%s: irq is %b %0.1f ns after rst_n fell", when, irq, $realtime - fall_time));
+      return;
+    end
+  end
+endtask
+
+// Forked before the reset asserts. irq must be low while presetn is low.
+task automatic expect_irq_low_in_apb_reset(input string when);
+  @(negedge presetn);
+  #(0.5);
+  while (!presetn) begin
+    if (irq !== 1'b0) begin
+      fail("irq", $sformatf("%s: irq is %b while presetn is low", when, irq));
+      return;
+    end
+    @(negedge pclk or posedge presetn);
+  end
+endtask
--- a/tb/scar_tb_tests.svh
+++ b/tb/scar_tb_tests.svh
@@ -478,11 +478,13 @@
                                     32'h007F_FFFF, 32'h7F80_0000, 32'hFF80_0000, 32'h7FC0_0000, 32'h7F80_0001,
                                     32'hFFFF_FFFF};
   logic [11:0] unmapped [0:5] = '{12'h01C, 12'h020, 12'h0FC, 12'h600, 12'h604, 12'h7FC};
+  logic [31:0] ctrl_writes [0:8] = '{32'h3, 32'h1, 32'h3, 32'h2, 32'h0, 32'hFFFF_FFFF, 32'h1, 32'hFFFF_FFFC,
+                                     32'h0};
   int active_before;
   watchdog_ns = 0.6e6 + 1.0 * train_gap_cycles() * clk_period_ns;
 
   // RESET VALUES
-  reg_expect(ADDR_CTRL, 32'h1, 32'h0);
+  reg_expect(ADDR_CTRL, 32'h3, 32'h0);
   reg_expect(ADDR_STATUS, 32'hFFFF_0F3F, 32'h0);
   reg_expect(ADDR_IRQ_ENABLE, 32'h3F, 32'h0);
   reg_expect(ADDR_RIDGE, 32'hFFFF_FFFF, RIDGE_ONE);
@@ -567,7 +569,7 @@
 
   // TABLES WHILE ENABLED
   reg_write(ADDR_CTRL, 32'h1);
-  reg_expect(ADDR_CTRL, 32'h1, 32'h1);
+  reg_expect(ADDR_CTRL, 32'h3, 32'h1);
   reg_write_refused(ADDR_C2S, 32'h00);
   reg_write_refused(ADDR_C2S + 12'd508, 32'h00);
   reg_write_refused(ADDR_S2C, 32'h00);
@@ -579,7 +581,7 @@
   reg_write(ADDR_EXP + 12'd252, 32'h5);
   reg_expect(ADDR_EXP + 12'd252, 32'hF, 32'h5);
   reg_write(ADDR_CTRL, 32'h0);
-  reg_expect(ADDR_CTRL, 32'h1, 32'h0);
+  reg_expect(ADDR_CTRL, 32'h3, 32'h0);
   reg_write(ADDR_C2S, 32'h0);
   reg_write(ADDR_C2S + 12'd508, 32'h0);
   reg_write(ADDR_S2C, 32'h0);
@@ -610,6 +612,47 @@
   wait_irq_level(1'b0, 8);
   expect_status(32'h3F, 32'h0, "after clearing FRAMING");
 
+  // IRQ_FORCE WITH EVERY FLAG CLEAR
+  reg_write(ADDR_IRQ_ENABLE, 32'h0);
+  write_ctrl(CTRL_IRQ_FORCE, 1'b1, "IRQ_FORCE set");
+  reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, CTRL_IRQ_FORCE);
+  expect_status(32'h3F, 32'h0, "with IRQ_FORCE set");
+  reg_expect(ADDR_IRQ_ENABLE, 32'h3F, 32'h0);
+  write_ctrl(32'h0, 1'b0, "IRQ_FORCE cleared");
+  reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0);
+
+  // BOTH CTRL BITS
+  // ENABLE is also seen through the table writes that it refuses.
+  foreach (ctrl_writes[index]) begin
+    write_ctrl(ctrl_writes[index], ctrl_writes[index][1], $sformatf("CTRL write %0d", index));
+    reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, ctrl_writes[index] & 32'h3);
+    if (ctrl_writes[index][0]) begin
+      reg_write_refused(ADDR_C2S + 12'd8, 32'h80 | index);
+    end else begin
+      reg_write(ADDR_C2S + 12'd8, 32'h80 | index);
+      reg_expect(ADDR_C2S + 12'd8, 32'hFF, 32'h80 | index);
+    end
+  end
+  reg_write(ADDR_C2S + 12'd8, 32'h0);
+
+  // IRQ_FORCE WITH A FLAG
+  drive_raw(1'b1, 1'b0);
+  idle(4);
+  expect_status(32'h3F, 32'h1 << FLAG_FRAMING, "after a beat outside a frame, before IRQ_FORCE");
+  write_ctrl(CTRL_IRQ_FORCE, 1'b1, "IRQ_FORCE set with FRAMING not enabled");
+  write_ctrl(32'h0, 1'b0, "IRQ_FORCE cleared with FRAMING not enabled");
+  reg_write(ADDR_IRQ_ENABLE, 32'h1 << FLAG_FRAMING);
+  wait_irq_level(1'b1, 8);
+  write_ctrl(CTRL_IRQ_FORCE, 1'b1, "IRQ_FORCE set with FRAMING enabled");
+  write_ctrl(32'h0, 1'b1, "IRQ_FORCE cleared with FRAMING enabled");
+  write_ctrl(CTRL_IRQ_FORCE, 1'b1, "IRQ_FORCE set again with FRAMING enabled");
+  reg_write(ADDR_STATUS, 32'h1 << FLAG_FRAMING);
+  expect_irq_steady(1'b1, 8, "FRAMING cleared with IRQ_FORCE set");
+  expect_status(32'h3F, 32'h0, "FRAMING cleared with IRQ_FORCE set");
+  reg_expect(ADDR_IRQ_ENABLE, 32'h3F, 32'h1 << FLAG_FRAMING);
+  write_ctrl(32'h0, 1'b0, "IRQ_FORCE cleared after FRAMING");
+  reg_write(ADDR_IRQ_ENABLE, 32'h0);
+
   // OVERRUN AND DROPPED
   reg_write(ADDR_IRQ_ENABLE, 32'h1 << FLAG_OVERRUN);
   send_generated(EXPECT_KEPT);
@@ -801,7 +844,9 @@
 endtask
 
 task automatic expect_reset_values(input string when);
-  reg_expect(ADDR_CTRL, 32'h1, 32'h0);
+  if (irq !== 1'b0)
+    fail("irq", $sformatf("%s: irq is %b", when, irq));
+  reg_expect(ADDR_CTRL, 32'h3, 32'h0);
   reg_expect(ADDR_RIDGE, 32'hFFFF_FFFF, RIDGE_ONE);
   reg_expect(ADDR_WINDOW_LEN, 32'h7F, 32'd64);
   reg_expect(ADDR_EXP + 12'd12, 32'hF, 32'h0);
@@ -868,6 +913,10 @@
   set_nonreset_values();
   drive_raw(1'b1, 1'b0);
   wait_irq_level(1'b1, 12);
+  write_ctrl(CTRL_IRQ_FORCE, 1'b1, "IRQ_FORCE set before a core reset in traffic");
+  fork
+    expect_irq_cleared_by_core_reset("core reset in traffic");
+  join_none
   reset_in_traffic(1'b1, 1'b0);
   if (irq !== 1'b0)
     fail("irq", "irq still high at the end of a core reset");
@@ -965,6 +1014,32 @@
   reg_expect(ADDR_EXP, 32'hF, 32'h0);
   expect_config("after a core reset during a refit");
 
+  // APB RESET IN TRAFFIC WITH IRQ_FORCE
+  // No flag is enabled, so irq returns for IRQ_FORCE alone, which the APB reset keeps.
+  reg_expect(ADDR_IRQ_ENABLE, 32'h3F, 32'h0);
+  write_ctrl(CTRL_IRQ_FORCE, 1'b1, "IRQ_FORCE set before an APB reset in traffic");
+  fork
+    expect_irq_low_in_apb_reset("APB reset in traffic with IRQ_FORCE set");
+  join_none
+  reset_in_traffic(1'b0, 1'b1);
+  fork
+    expect_irq_returns("after an APB reset with IRQ_FORCE set");
+  join_none
+  apb_transfer(1'b1, ADDR_CTRL, CTRL_IRQ_FORCE, rdata, slverr, completed, 1'b1);
+  if (!completed || slverr)
+    fail("apb", $sformatf("CTRL write in the first pclk cycle after the APB reset: completed %b, PSLVERR %b",
+                          completed, slverr));
+  expect_irq_steady(1'b1, 8, "after an APB reset with IRQ_FORCE set");
+  reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, CTRL_IRQ_FORCE);
+  idle(1100);
+  wait_output_drain(1000);
+
+  // CTRL WRITE IN THE FIRST CYCLE AFTER EACH RESET
+  // IRQ_FORCE is set before each reset. The write clears it after an APB reset alone and sets it again after a
+  // core reset, where it may be refused while the core is still leaving reset.
+  for (int kind = 0; kind < 3; kind++)
+    ctrl_write_after_reset(kind != 1, kind != 0);
+
   // ASSERTION IN EACH CYCLE OF A TRANSFER
   @(negedge pclk);
   start = cycle;
@@ -977,6 +1052,50 @@
   expect_status(32'hFFFF_0F1F, 32'h0, "after the reset sweep");
 endtask
 
+task automatic ctrl_write_after_reset(input bit core, input bit apb);
+  logic [31:0] rdata;
+  logic [31:0] value;
+  bit slverr;
+  bit completed;
+  string reset_name;
+  string what;
+  reset_name = core ? (apb ? "both resets" : "a core reset") : "an APB reset";
+  what = {"CTRL write in the first pclk cycle after ", reset_name};
+  value = core ? CTRL_IRQ_FORCE : 32'h0;
+  write_ctrl(CTRL_IRQ_FORCE, 1'b1, {"IRQ_FORCE set before ", reset_name});
+  fork
+    if (core)
+      expect_irq_cleared_by_core_reset(what);
+    else
+      expect_irq_low_in_apb_reset(what);
+  join_none
+  @(negedge pclk);
+  assert_resets(core, apb);
+  #(reset_min_ns);
+  @(negedge pclk);
+  release_resets(core, apb);
+  apb_transfer(1'b1, ADDR_CTRL, value, rdata, slverr, completed, 1'b1);
+  if (!completed || (slverr && !core)) begin
+    fail("apb", $sformatf("%s: completed %b, PSLVERR %b", what, completed, slverr));
+    return;
+  end
+  if (slverr)
+    value = 32'h0;
+  expect_irq_steady(value[1], 8, what);
+  reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, value);
+  if (value != 32'h0)
+    write_ctrl(32'h0, 1'b0, what);
+endtask
+
+// Called at the falling pclk edge where presetn rises, with IRQ_FORCE or an enabled flag set: irq is back by the
+// fifth rising pclk edge, after the reset synchronizer, the IRQ synchronizer and the output register.
+task automatic expect_irq_returns(input string when);
+  expect_irq_held_low(IRQ_RETURN_PCLK_LIMIT - 1, when);
+  @(negedge pclk);
+  if (irq !== 1'b1)
+    fail("irq", $sformatf("irq is %b %0d rising pclk edges %s", irq, IRQ_RETURN_PCLK_LIMIT, when));
+endtask
+
 // Called at the falling pclk edge where presetn rises. The flag behind irq stays set through the APB reset, and irq
 // returns only after the two-flop reset synchronizer, the two-flop IRQ synchronizer and the output register.
 task automatic expect_irq_held_low(input int edges, input string when);
--- a/tb/unit/scar_regs_tb.sv
+++ b/tb/unit/scar_regs_tb.sv
@@ -3,7 +3,7 @@
 module scar_regs_tb;
 
   localparam int LANES = 3;
-  localparam logic [7:0] REVISION = 8'd2;
+  localparam logic [7:0] REVISION = 8'd3;
   localparam real CLK_HALF = 3.90625;
   localparam real PCLK_HALF = 10.0;
   localparam real PCLK_PERIOD = 20.0;
@@ -281,6 +281,27 @@
     response_seen <= {bridge_rdata, bridge_error};
   end
 
+  // IRQ_FORCE MONITOR
+  // A CTRL write is performed at the clk edge that raises the acknowledge. From the next edge on, core_irq must
+  // be high while the written IRQ_FORCE is set.
+  bit ack_before = 1'b0;
+  bit force_written = 1'b0;
+
+  always @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      ack_before <= 1'b0;
+      force_written <= 1'b0;
+    end else begin
+      if (monitors_on && force_written && core_irq !== 1'b1) begin
+        fail("core_irq low one clk cycle after IRQ_FORCE was set");
+      end
+      if (bridge_ack && !ack_before && bridge_write && bridge_addr == 10'd0 && !bridge_error) begin
+        force_written <= bridge_wdata[1];
+      end
+      ack_before <= bridge_ack;
+    end
+  end
+
   // APB MASTER
   int pclk_count = 0;
 
@@ -338,6 +359,7 @@
 
   // REGISTER MODEL
   bit model_enable;
+  bit model_irq_force;
   bit [5:0] model_irq_enable;
   bit [31:0] model_ridge;
   bit [6:0] model_window;
@@ -349,6 +371,7 @@
 
   task automatic model_core_reset();
     model_enable = 1'b0;
+    model_irq_force = 1'b0;
     model_irq_enable = 6'd0;
     model_ridge = 32'h3F80_0000;
     model_window = 7'd64;
@@ -379,8 +402,8 @@
     error = 1'b0;
     rdata = 32'd0;
     if (word == 0) begin
-      if (write) model_enable = wdata[0];
-      else rdata = {31'd0, model_enable};
+      if (write) {model_irq_force, model_enable} = wdata[1:0];
+      else rdata = {30'd0, model_irq_force, model_enable};
     end else if (word == 1) begin
       if (write) begin
         model_sticky = model_sticky & ~wdata[5:0];
@@ -753,6 +776,25 @@
     check_access(1'b0, 12'h004, 32'd0);
     check_access(1'b1, 12'h004, 32'h0000_003F);
     check_access(1'b0, 12'h004, 32'd0);
+
+    // IRQ_FORCE with every flag clear, then with flags that are not enabled
+    check_access(1'b1, 12'h000, 32'h0000_0002);
+    if (irq !== 1'b1) fail("irq low after the write that set IRQ_FORCE");
+    check_access(1'b0, 12'h000, 32'd0);
+    check_access(1'b0, 12'h004, 32'd0);
+    check_access(1'b0, 12'h008, 32'd0);
+    pulse_events(6'h3F, 1);
+    check_access(1'b1, 12'h000, 32'h0000_0003);
+    check_outputs();
+    check_access(1'b1, 12'h004, 32'h0000_003F);
+    check_access(1'b0, 12'h004, 32'd0);
+    repeat (8) @(posedge pclk);
+    if (irq !== 1'b1) fail("irq fell with IRQ_FORCE still set");
+    check_access(1'b1, 12'h000, 32'h0000_0001);
+    if (irq !== 1'b0) fail("irq high after the write that cleared IRQ_FORCE");
+    check_outputs();
+    check_access(1'b1, 12'h000, 32'h0000_0000);
+    check_access(1'b0, 12'h000, 32'd0);
   endtask
 
   // A flag raised in the very cycle of its write-1-to-clear stays set. One event pulse is swept over the
@@ -820,7 +862,7 @@
       end
       8: begin
         address = 12'h000;
-        wdata = $urandom_range(0, 1);
+        wdata = $urandom_range(0, 3);
       end
       default: address = 12'h004;
     endcase
@@ -1050,9 +1092,11 @@
     end
   endtask
 
-  // Access in the first cycle after a reset that started while the bridge was idle.
+  // Access in the first cycle after a reset that started while the bridge was idle. IRQ_FORCE is set before
+  // each reset, and no flag is set in these runs, so irq shows whether the reset kept it.
   task automatic quiet_resets();
     for (int i = 0; i < 24; i++) begin
+      check_access(1'b1, 12'h000, 32'h0000_0002);
       #($urandom_range(0, 19999) * 0.001);
       if (i % 2 == 0) begin
         rst_n = 1'b0;
@@ -1069,6 +1113,11 @@
         @(posedge pclk);
         access_after_reset($urandom_range(0, 4), 1'b0, 1'b0, "first access after a quiet APB reset");
       end
+      repeat (8) @(posedge pclk);
+      if (irq !== model_irq_force) begin
+        fail($sformatf("irq is %b after a quiet reset, IRQ_FORCE %b", irq, model_irq_force));
+      end
+      check_access(1'b0, 12'h000, 32'd0);
     end
   endtask
 
