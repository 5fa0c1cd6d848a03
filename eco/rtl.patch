--- a/rtl/lir.sv
+++ b/rtl/lir.sv
@@ -293,7 +293,7 @@
     .clk          (clk),
     .rst_n        (core_rst_n),
     .scan_en      (scan_en),
-    .default_data (wbus_data[DEFAULT_VALID_BIT:0]),
+    .default_data (wbus_data[DEFAULT_RANGE_BIT:0]),
     .in_lookup    (walk[8].lookup),
     .in_token     (walk[8].token),
     .in_port      (walk[8].slot.key.port),
--- a/rtl/lir_merge.sv
+++ b/rtl/lir_merge.sv
@@ -8,7 +8,7 @@
   input  logic                     clk,
   input  logic                     rst_n,
   input  logic                     scan_en,
-  input  logic [SUBIF_W:0]         default_data,
+  input  logic [SUBIF_W+1:0]       default_data,
 
   input  logic                     in_lookup,
   input  logic                     in_token,
@@ -42,10 +42,9 @@
   // Port defaults
   // ==========================================================================
 
-  // Command data bit 12 is reserved for a per-port range-before-exact choice
-  // and is not stored.
   logic [PORTS-1:0]   default_valid;
   logic [SUBIF_W-1:0] default_subif [PORTS];
+  logic [PORTS-1:0]   default_range_first;
   logic               default_write;
   logic [PORTS-1:0]   entry_write;
   logic [PORTS-1:0]   entry_clk;
@@ -62,8 +61,10 @@
   // During a core reset every entry loads zero through its clock gate, so a
   // read command returns zero for a port that was not written since.
   logic [SUBIF_W-1:0] subif_data;
+  logic               range_first_data;
 
-  assign subif_data = {SUBIF_W{rst_n}} & default_data[SUBIF_W-1:0];
+  assign subif_data       = {SUBIF_W{rst_n}} & default_data[SUBIF_W-1:0];
+  assign range_first_data = rst_n & default_data[DEFAULT_RANGE_BIT];
 
   for (genvar entry = 0; entry < PORTS; entry++) begin : g_entry
     assign entry_write[entry] = default_write & (in_command.index[PORT_W-1:0] == PORT_W'(entry));
@@ -76,34 +77,44 @@
     );
 
     logic [SUBIF_W-1:0] stored;
+    logic               range_first;
 
     always_ff @(posedge entry_clk[entry]) begin
-      stored <= subif_data;
+      stored      <= subif_data;
+      range_first <= range_first_data;
     end
 
-    assign default_subif[entry] = stored;
+    assign default_subif[entry]       = stored;
+    assign default_range_first[entry] = range_first;
   end
 
   // A token's port field holds its table index
   logic               entry_valid;
   logic [SUBIF_W-1:0] entry_subif;
+  logic               entry_range_first;
 
-  assign entry_valid = default_valid[in_port];
-  assign entry_subif = default_subif[in_port];
+  assign entry_valid       = default_valid[in_port];
+  assign entry_subif       = default_subif[in_port];
+  assign entry_range_first = default_range_first[in_port];
 
   // ==========================================================================
   // Exact, range, default
   // ==========================================================================
 
+  candidate_t exact_match;
+  candidate_t range_match;
   candidate_t primary;
   candidate_t secondary;
   candidate_t fallback;
   candidate_t chosen;
 
-  // Exact ahead of range on every port
-  assign primary   = '{hit: exact_hit, kind: KIND_EXACT, subif: exact_subif};
-  assign secondary = '{hit: in_range.found, kind: KIND_RANGE, subif: in_range.result};
-  assign fallback  = '{hit: entry_valid, kind: KIND_DEFAULT, subif: entry_subif};
+  assign exact_match = '{hit: exact_hit, kind: KIND_EXACT, subif: exact_subif};
+  assign range_match = '{hit: in_range.found, kind: KIND_RANGE, subif: in_range.result};
+  assign fallback    = '{hit: entry_valid, kind: KIND_DEFAULT, subif: entry_subif};
+
+  // Port option picks which match comes first
+  assign primary   = entry_range_first ? range_match : exact_match;
+  assign secondary = entry_range_first ? exact_match : range_match;
 
   always_comb begin
     chosen = '{hit: 1'b0, kind: KIND_NONE, subif: '0};
@@ -126,7 +137,7 @@
     if (in_command.sel[3:2] == SPACE_EXACT[3:2])
       read_ctx = exact_word;
     if (in_command.sel == SPACE_DEFAULT)
-      read_ctx = CTX_W'({entry_valid, entry_subif});
+      read_ctx = CTX_W'({entry_range_first, entry_valid, entry_subif});
   end
 
   // ==========================================================================
--- a/rtl/lir_pkg.sv
+++ b/rtl/lir_pkg.sv
@@ -61,6 +61,7 @@
 
   localparam int ROOT_VALID_BIT    = 8;
   localparam int DEFAULT_VALID_BIT = 11;
+  localparam int DEFAULT_RANGE_BIT = 12;
 
   // ==========================================================================
   // Result kinds
