diff -ruN a/rtl/lir_exact.sv b/rtl/lir_exact.sv
--- a/rtl/lir_exact.sv
+++ b/rtl/lir_exact.sv
@@ -107,39 +107,43 @@
   assign entry_write = EXACT_BITS'({EXACT_ENTRY_W{~h_clear}} & entry_data);
 
   lir_sram_256x64 u_way0 (
-    .clk   (clk),
-    .ce    (h_ce[0]),
-    .we    (h_we[0]),
-    .addr  (h_addr[0]),
-    .wdata (entry_write),
-    .rdata (entry[0])
+    .clk         (clk),
+    .test_enable (scan_en),
+    .ce          (h_ce[0]),
+    .we          (h_we[0]),
+    .addr        (h_addr[0]),
+    .wdata       (entry_write),
+    .rdata       (entry[0])
   );
 
   lir_sram_256x64 u_way1 (
-    .clk   (clk),
-    .ce    (h_ce[1]),
-    .we    (h_we[1]),
-    .addr  (h_addr[1]),
-    .wdata (entry_write),
-    .rdata (entry[1])
+    .clk         (clk),
+    .test_enable (scan_en),
+    .ce          (h_ce[1]),
+    .we          (h_we[1]),
+    .addr        (h_addr[1]),
+    .wdata       (entry_write),
+    .rdata       (entry[1])
   );
 
   lir_sram_256x64 u_way2 (
-    .clk   (clk),
-    .ce    (h_ce[2]),
-    .we    (h_we[2]),
-    .addr  (h_addr[2]),
-    .wdata (entry_write),
-    .rdata (entry[2])
+    .clk         (clk),
+    .test_enable (scan_en),
+    .ce          (h_ce[2]),
+    .we          (h_we[2]),
+    .addr        (h_addr[2]),
+    .wdata       (entry_write),
+    .rdata       (entry[2])
   );
 
   lir_sram_256x64 u_way3 (
-    .clk   (clk),
-    .ce    (h_ce[3]),
-    .we    (h_we[3]),
-    .addr  (h_addr[3]),
-    .wdata (entry_write),
-    .rdata (entry[3])
+    .clk         (clk),
+    .test_enable (scan_en),
+    .ce          (h_ce[3]),
+    .we          (h_we[3]),
+    .addr        (h_addr[3]),
+    .wdata       (entry_write),
+    .rdata       (entry[3])
   );
 
   logic                   a_probe;
diff -ruN a/rtl/lir_record.sv b/rtl/lir_record.sv
--- a/rtl/lir_record.sv
+++ b/rtl/lir_record.sv
@@ -35,12 +35,13 @@
   logic [RECORD_BITS-1:0] record;
 
   lir_sram_2048x39 u_sram (
-    .clk   (clk),
-    .ce    (record_ce),
-    .we    (record_we),
-    .addr  (record_addr),
-    .wdata (record_data),
-    .rdata (record)
+    .clk         (clk),
+    .test_enable (scan_en),
+    .ce          (record_ce),
+    .we          (record_we),
+    .addr        (record_addr),
+    .wdata       (record_data),
+    .rdata       (record)
   );
 
   logic               a_lookup;
diff -ruN a/rtl/lir_sram_2048x39.sv b/rtl/lir_sram_2048x39.sv
--- a/rtl/lir_sram_2048x39.sv
+++ b/rtl/lir_sram_2048x39.sv
@@ -4,6 +4,7 @@
 
 module lir_sram_2048x39 (
   input  logic         clk,
+  input  logic         test_enable,
   input  logic         ce,
   input  logic         we,
   input  logic [10:0]  addr,
@@ -11,8 +12,18 @@
   output logic [38:0]  rdata
 );
 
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
   fakeram7_2048x39 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
@@ -20,4 +31,16 @@
     .rd_out  (rdata)
   );
 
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
 endmodule
diff -ruN a/rtl/lir_sram_256x128.sv b/rtl/lir_sram_256x128.sv
--- a/rtl/lir_sram_256x128.sv
+++ b/rtl/lir_sram_256x128.sv
@@ -4,6 +4,7 @@
 
 module lir_sram_256x128 (
   input  logic         clk,
+  input  logic         test_enable,
   input  logic         ce,
   input  logic         we,
   input  logic [7:0]   addr,
@@ -11,8 +12,18 @@
   output logic [127:0] rdata
 );
 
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
   fakeram_256x128 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
@@ -20,4 +31,16 @@
     .rd_out  (rdata)
   );
 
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
 endmodule
diff -ruN a/rtl/lir_sram_256x64.sv b/rtl/lir_sram_256x64.sv
--- a/rtl/lir_sram_256x64.sv
+++ b/rtl/lir_sram_256x64.sv
@@ -4,6 +4,7 @@
 
 module lir_sram_256x64 (
   input  logic         clk,
+  input  logic         test_enable,
   input  logic         ce,
   input  logic         we,
   input  logic [7:0]   addr,
@@ -11,8 +12,18 @@
   output logic [63:0]  rdata
 );
 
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
   fakeram_256x64 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
@@ -20,4 +31,16 @@
     .rd_out  (rdata)
   );
 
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
 endmodule
diff -ruN a/rtl/lir_tree_level.sv b/rtl/lir_tree_level.sv
--- a/rtl/lir_tree_level.sv
+++ b/rtl/lir_tree_level.sv
@@ -40,21 +40,23 @@
   logic [NODE_BITS-1:0] node_word;
 
   lir_sram_256x128 u_sram_hi (
-    .clk   (clk),
-    .ce    (walk_in.node_ce),
-    .we    (walk_in.node_we),
-    .addr  (walk_in.node),
-    .wdata (wbus_data[NODE_BITS-1:HALF_BITS]),
-    .rdata (node_word[NODE_BITS-1:HALF_BITS])
+    .clk         (clk),
+    .test_enable (scan_en),
+    .ce          (walk_in.node_ce),
+    .we          (walk_in.node_we),
+    .addr        (walk_in.node),
+    .wdata       (wbus_data[NODE_BITS-1:HALF_BITS]),
+    .rdata       (node_word[NODE_BITS-1:HALF_BITS])
   );
 
   lir_sram_256x128 u_sram_lo (
-    .clk   (clk),
-    .ce    (walk_in.node_ce),
-    .we    (walk_in.node_we),
-    .addr  (walk_in.node),
-    .wdata (wbus_data[HALF_BITS-1:0]),
-    .rdata (node_word[HALF_BITS-1:0])
+    .clk         (clk),
+    .test_enable (scan_en),
+    .ce          (walk_in.node_ce),
+    .we          (walk_in.node_we),
+    .addr        (walk_in.node),
+    .wdata       (wbus_data[HALF_BITS-1:0]),
+    .rdata       (node_word[HALF_BITS-1:0])
   );
 
   logic  a_lookup;
