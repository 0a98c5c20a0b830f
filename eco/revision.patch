--- a/rtl/scar_regs.v
+++ b/rtl/scar_regs.v
@@ -49,6 +49,7 @@
   localparam [31:0] RIDGE_RESET  = 32'h3F80_0000;
   localparam [6:0]  WINDOW_RESET = 7'd64;
   localparam [2:0]  LANE_COUNT   = SOLVER_LANES;
+  localparam [7:0]  REVISION     = 8'd1;
 
   // REQUEST SYNCHRONIZER
   wire req_sync;
@@ -311,7 +312,7 @@
   wire [31:0] local_rdata = ({32{is_ctrl_q}} & {31'd0, enable_q})
                           | ({32{is_status_q}} & status_word)
                           | ({32{is_irq_enable_q}} & {26'd0, irq_enable_q})
-                          | ({32{is_config_q}} & {29'd0, LANE_COUNT})
+                          | ({32{is_config_q}} & {16'd0, REVISION, 5'd0, LANE_COUNT})
                           | ({32{is_ridge_q}} & ridge_q)
                           | ({32{is_window_q}} & {25'd0, window_q})
                           | ({32{is_refit_cycles_q}} & refit_cycles)
--- a/tb/scar_tb_apb.svh
+++ b/tb/scar_tb_apb.svh
@@ -23,6 +23,7 @@
 localparam int STATUS_REFIT_BUSY = 11;
 
 localparam logic [31:0] RIDGE_ONE = 32'h3F80_0000;
+localparam logic [7:0] REVISION = 8'd1;
 
 int solver_lanes = 0;
 
@@ -165,9 +166,23 @@
   solver_lanes = int'(data[2:0]);
   if (solver_lanes < 1 || solver_lanes > 4)
     fail("register", $sformatf("CONFIG.SOLVER_LANES is %0d, outside 1 to 4", solver_lanes));
+  else if (data !== config_word())
+    fail("register", $sformatf("after power-up reset: CONFIG is 0x%08h, expected 0x%08h", data, config_word()));
   $display("FIGURE solver_lanes %0d", solver_lanes);
 endtask
 
+// The lane field is expected to keep the count read at power-up, because the bench runs the top at its default.
+function automatic logic [31:0] config_word();
+  return {16'h0, REVISION, 5'h0, 3'(solver_lanes)};
+endfunction
+
+task automatic expect_config(input string when);
+  logic [31:0] data;
+  reg_read(ADDR_CONFIG, data);
+  if (data !== config_word())
+    fail("register", $sformatf("%s: CONFIG is 0x%08h, expected 0x%08h", when, data, config_word()));
+endtask
+
 task automatic read_coef_word(input int index, output logic [31:0] data);
   reg_read(ADDR_COEF + 12'(4 * index), data);
 endtask
--- a/tb/scar_tb_tests.svh
+++ b/tb/scar_tb_tests.svh
@@ -472,7 +472,6 @@
 // Registers: reset values, first and last word of each block, refusals, read-only words, unmapped words, and the
 // interrupt of each sticky flag that a short run can raise.
 task automatic test_regs();
-  logic [31:0] value;
   logic [31:0] status;
   logic [31:0] ridge_good [0:3] = '{32'h4000_0000, 32'h0080_0000, 32'h7F7F_FFFF, 32'h3A83_126F};
   logic [31:0] ridge_bad [0:10] = '{32'h0000_0000, 32'h8000_0000, 32'hBF80_0000, 32'h8080_0000, 32'h0000_0001,
@@ -552,9 +551,8 @@
   reg_write(ADDR_WINDOW_LEN, 32'd64);
 
   // READ-ONLY AND UNMAPPED WORDS
-  reg_read(ADDR_CONFIG, value);
-  reg_write_refused(ADDR_CONFIG, ~value);
-  reg_expect(ADDR_CONFIG, 32'h7, value);
+  reg_write_refused(ADDR_CONFIG, ~config_word());
+  expect_config("after a refused write");
   reg_write_refused(ADDR_REFIT_CYCLES, 32'h1234);
   reg_expect(ADDR_REFIT_CYCLES, 32'hFFFF_FFFF, 32'h0);
   reg_write_refused(ADDR_COEF, 32'h1234_5678);
@@ -809,6 +807,7 @@
   reg_expect(ADDR_EXP + 12'd12, 32'hF, 32'h0);
   reg_expect(ADDR_C2S + 12'd20, 32'hFF, 32'h0);
   reg_expect(ADDR_IRQ_ENABLE, 32'h3F, 32'h0);
+  expect_config(when);
   expect_status(32'hFFFF_0F1F, 32'h0, when);
 endtask
 
@@ -929,6 +928,7 @@
   reg_expect(ADDR_EXP + 12'd12, 32'hF, 32'hB);
   reg_expect(ADDR_C2S + 12'd20, 32'hFF, 32'h85);
   reg_expect(ADDR_IRQ_ENABLE, 32'h3F, 32'h1 << FLAG_FRAMING);
+  expect_config("after an APB reset in traffic");
   idle(1100);
   wait_output_drain(1000);
 
--- a/tb/unit/scar_regs_tb.sv
+++ b/tb/unit/scar_regs_tb.sv
@@ -392,7 +392,7 @@
       else rdata = {26'd0, model_irq_enable};
     end else if (word == 3) begin
       if (write) error = 1'b1;
-      else rdata = LANES;
+      else rdata = {16'd0, 8'd1, 5'd0, 3'(LANES)};
     end else if (word == 4) begin
       if (write && ridge_acceptable(wdata)) model_ridge = wdata;
       else if (write) error = 1'b1;
