diff -ruN a/rtl/lir_sram_256x128.sv b/rtl/lir_sram_256x128.sv
--- a/rtl/lir_sram_256x128.sv
+++ b/rtl/lir_sram_256x128.sv
@@ -1,46 +0,0 @@
-// ============================================================================
-// lir_sram_256x128.sv  Tree node half SRAM, 256x128
-// ============================================================================
-
-module lir_sram_256x128 (
-  input  logic         clk,
-  input  logic         test_enable,
-  input  logic         ce,
-  input  logic         we,
-  input  logic [7:0]   addr,
-  input  logic [127:0] wdata,
-  output logic [127:0] rdata
-);
-
-  logic macro_clk;
-
-  // Macro clock gate
-  lir_clock_gate u_gate (
-    .clk         (clk),
-    .enable      (ce),
-    .test_enable (test_enable),
-    .gclk        (macro_clk)
-  );
-
-  fakeram_256x128 u_macro (
-    .clk     (macro_clk),
-    .ce_in   (ce),
-    .we_in   (we),
-    .addr_in (addr),
-    .wd_in   (wdata),
-    .rd_out  (rdata)
-  );
-
-  // Gate check
-  // ce launches on the edge before the access, so its value at the falling
-  // edge before an access is the one the macro takes, and the gated clock
-  // must then be high until the next falling edge.
-  gate_opens : assert property (@(negedge clk) $past(ce) |-> macro_clk)
-    else $error("%m: macro clock gated on an edge with ce high");
-
-  // With ce and the test enable both low before an edge, the gated clock
-  // must stay low through it.
-  gate_closes : assert property (@(negedge clk) !$past(ce) && !$past(test_enable) |-> !macro_clk)
-    else $error("%m: macro clock passed an edge with ce and test_enable low");
-
-endmodule
diff -ruN a/rtl/lir_sram_256x256.sv b/rtl/lir_sram_256x256.sv
--- a/rtl/lir_sram_256x256.sv
+++ b/rtl/lir_sram_256x256.sv
@@ -0,0 +1,46 @@
+// ============================================================================
+// lir_sram_256x256.sv  Tree node SRAM, 256x256, one node per word
+// ============================================================================
+
+module lir_sram_256x256 (
+  input  logic         clk,
+  input  logic         test_enable,
+  input  logic         ce,
+  input  logic         we,
+  input  logic [7:0]   addr,
+  input  logic [255:0] wdata,
+  output logic [255:0] rdata
+);
+
+  logic macro_clk;
+
+  // Macro clock gate
+  lir_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (ce),
+    .test_enable (test_enable),
+    .gclk        (macro_clk)
+  );
+
+  fakeram7_256x256 u_macro (
+    .clk     (macro_clk),
+    .ce_in   (ce),
+    .we_in   (we),
+    .addr_in (addr),
+    .wd_in   (wdata),
+    .rd_out  (rdata)
+  );
+
+  // Gate check
+  // ce launches on the edge before the access, so its value at the falling
+  // edge before an access is the one the macro takes, and the gated clock
+  // must then be high until the next falling edge.
+  gate_opens : assert property (@(negedge clk) $past(ce) |-> macro_clk)
+    else $error("%m: macro clock gated on an edge with ce high");
+
+  // With ce and the test enable both low before an edge, the gated clock
+  // must stay low through it.
+  gate_closes : assert property (@(negedge clk) !$past(ce) && !$past(test_enable) |-> !macro_clk)
+    else $error("%m: macro clock passed an edge with ce and test_enable low");
+
+endmodule
diff -ruN a/rtl/lir_tree_level.sv b/rtl/lir_tree_level.sv
--- a/rtl/lir_tree_level.sv
+++ b/rtl/lir_tree_level.sv
@@ -34,29 +34,19 @@
   localparam logic [3:0] NEXT_SEL = 4'(LEVEL + 1);
 
   // ==========================================================================
-  // Ln.A  node address to the macro pair
+  // Ln.A  node address to the node macro
   // ==========================================================================
 
   logic [NODE_BITS-1:0] node_word;
 
-  lir_sram_256x128 u_sram_hi (
+  lir_sram_256x256 u_sram (
     .clk         (clk),
     .test_enable (scan_en),
     .ce          (walk_in.node_ce),
     .we          (walk_in.node_we),
     .addr        (walk_in.node),
-    .wdata       (wbus_data[NODE_BITS-1:HALF_BITS]),
-    .rdata       (node_word[NODE_BITS-1:HALF_BITS])
-  );
-
-  lir_sram_256x128 u_sram_lo (
-    .clk         (clk),
-    .test_enable (scan_en),
-    .ce          (walk_in.node_ce),
-    .we          (walk_in.node_we),
-    .addr        (walk_in.node),
-    .wdata       (wbus_data[HALF_BITS-1:0]),
-    .rdata       (node_word[HALF_BITS-1:0])
+    .wdata       (wbus_data),
+    .rdata       (node_word)
   );
 
   logic  a_lookup;
