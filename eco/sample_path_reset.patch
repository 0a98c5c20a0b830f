Release 1.3: the sample path unit bench lowers rst_n after time 0, so that the tables' asynchronous reset has an edge.

--- a/tb/unit/scar_sample_path_tb.sv
+++ b/tb/unit/scar_sample_path_tb.sv
@@ -10,7 +10,7 @@
 
   // CLOCK AND RESET
   logic clk = 1'b0;
-  logic rst_n = 1'b0;
+  logic rst_n = 1'b1;
   logic scan_en = 1'b0;
 
   always #3.90625 clk = ~clk;
@@ -704,6 +704,10 @@
     for (int p = 0; p < 8; p++) begin
       stall_phase_seen[p] = 0;
     end
+    // Reset falls after time 0 and before the first clock edge, so that the tables behind their clock gates see
+    // its edge in a four-state simulator
+    #1;
+    rst_n = 1'b0;
     idle(10);
     rst_n = 1'b1;
     idle(5);
