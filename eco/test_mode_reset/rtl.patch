diff --git a/rtl/lir_control.sv b/rtl/lir_control.sv
index 38e15b6..08168b9 100644
--- a/rtl/lir_control.sv
+++ b/rtl/lir_control.sv
@@ -51,11 +51,13 @@ module lir_control
   );
 
   // The core-in-reset flag falls with rst_n at any moment and rises at the
-  // second apb_clk edge after rst_n rises, so no pulse is missed.
+  // second apb_clk edge after rst_n rises, so no pulse is missed. Its
+  // synchronizer is not bypassed in test mode, because the flag drives no
+  // reset net, and a pulse between two apb_clk edges must still be seen.
   lir_reset_sync u_core_flag (
     .clk        (apb_clk),
     .rst_n      (rst_n),
-    .test_mode  (test_mode),
+    .test_mode  (1'b0),
     .rst_n_sync (core_up)
   );
 
diff --git a/rtl/lir_record.sv b/rtl/lir_record.sv
index 9af154a..2193789 100644
--- a/rtl/lir_record.sv
+++ b/rtl/lir_record.sv
@@ -105,15 +105,22 @@ module lir_record
     end
   end
 
-  // The descriptor register loads zero in the cycle after the last result
-  // and throughout a reset, so out_desc is zero whenever out_valid is low and
-  // drives the port straight from the flops.
+  // The descriptor register loads zero in the cycle after the last result,
+  // throughout a reset and at the edge after it, so out_desc is zero whenever
+  // out_valid is low and drives the port straight from the flops. The edge
+  // after the reset clears a result loaded at a reset's only edge, which a
+  // test-mode pulse can hold.
   logic out_clk;
   logic read_clk;
+  logic out_clear;
+
+  always_ff @(posedge clk) begin
+    out_clear <= ~rst_n;
+  end
 
   lir_clock_gate u_out_gate (
     .clk         (clk),
-    .enable      (a_lookup | out_valid | ~rst_n),
+    .enable      (a_lookup | out_valid | ~rst_n | out_clear),
     .test_enable (scan_en),
     .gclk        (out_clk)
   );
diff --git a/rtl/lir_regfile.sv b/rtl/lir_regfile.sv
index c81513d..60d92e3 100644
--- a/rtl/lir_regfile.sv
+++ b/rtl/lir_regfile.sv
@@ -185,9 +185,11 @@ module lir_regfile
       cmd_value <= access_wdata;
   end
 
-  // Set by every core reset so that software learns the roots and defaults were lost
+  // Set by every core reset so that software learns the roots and defaults
+  // were lost. It is also set while the APB side shows the core in reset,
+  // because in test mode a pulse between two clk edges resets no flop here.
   always_ff @(posedge clk) begin
-    if (!core_rst_n)
+    if (!core_rst_n || !core_seen)
       core_reset_seen <= 1'b1;
     else if (write_access && hit_status && access_wdata[2])
       core_reset_seen <= 1'b0;
