diff -ruN a/rtl/lir.sv b/rtl/lir.sv
--- a/rtl/lir.sv
+++ b/rtl/lir.sv
@@ -45,6 +45,8 @@
   logic [3:0]           tok_sel;
   logic [1:0]           tok_word;
   logic [INDEX_W-1:0]   tok_index;
+  logic [INDEX_W-1:0]   tok_index_next;
+  logic                 sweep_step;
   logic [NODE_BITS-1:0] wbus_data;
   logic                 exact_ready;
   logic                 tok_taken;
@@ -80,6 +82,8 @@
     .tok_sel     (tok_sel),
     .tok_word    (tok_word),
     .tok_index   (tok_index),
+    .tok_index_next (tok_index_next),
+    .sweep_step  (sweep_step),
     .wbus_data   (wbus_data),
     .exact_ready (exact_ready),
     .tok_taken   (tok_taken),
@@ -121,6 +125,8 @@
     .tok_sel     (tok_sel),
     .tok_word    (tok_word),
     .tok_index   (tok_index),
+    .tok_index_next (tok_index_next),
+    .sweep_step  (sweep_step),
     .root_data   (wbus_data[NODE_W:0]),
     .exact_ready (exact_ready),
     .tok_taken   (tok_taken),
diff -ruN a/rtl/lir_control.sv b/rtl/lir_control.sv
--- a/rtl/lir_control.sv
+++ b/rtl/lir_control.sv
@@ -27,6 +27,8 @@
   output logic [3:0]         tok_sel,
   output logic [1:0]         tok_word,
   output logic [INDEX_W-1:0] tok_index,
+  output logic [INDEX_W-1:0] tok_index_next,
+  output logic               sweep_step,
   output logic [255:0]       wbus_data,
   output logic               exact_ready,
   input  logic               tok_taken,
@@ -156,6 +158,8 @@
     .tok_sel        (tok_sel),
     .tok_word       (tok_word),
     .tok_index      (tok_index),
+    .tok_index_next (tok_index_next),
+    .sweep_step     (sweep_step),
     .exact_ready    (exact_ready),
     .tok_taken      (tok_taken),
     .tok_done       (tok_done),
diff -ruN a/rtl/lir_root.sv b/rtl/lir_root.sv
--- a/rtl/lir_root.sv
+++ b/rtl/lir_root.sv
@@ -18,6 +18,8 @@
   input  logic [3:0]         tok_sel,
   input  logic [1:0]         tok_word,
   input  logic [INDEX_W-1:0] tok_index,
+  input  logic [INDEX_W-1:0] tok_index_next,
+  input  logic               sweep_step,
   input  logic [NODE_W:0]    root_data,
   input  logic               exact_ready,
   output logic               tok_taken,
@@ -30,15 +32,25 @@
   // ==========================================================================
 
   // The control unit drops or replaces tok_pending only at the edge where it
-  // sees tok_taken, so no token is taken in the cycle after a take.
+  // sees tok_taken, so a command token is never taken in the cycle after a
+  // take. The exact sweep is: in the cycle after a sweep take (sweep_step,
+  // from the update engine) ROOT may take the slot again, with the index
+  // that the update engine loads at the end of that cycle, one past the
+  // index taken before. Only clear tokens are taken so; they access no node
+  // and write no root entry, so those enables follow the first take alone,
+  // and a sweep token's port and node fields are not read downstream.
+  logic     first_take;
+  logic     sweep_take;
   logic     take;
   command_t command;
 
-  assign take          = tok_pending & ~tok_taken & ~in_lookup;
+  assign first_take    = tok_pending & ~tok_taken & ~in_lookup;
+  assign sweep_take    = sweep_step & ~in_lookup;
+  assign take          = first_take | sweep_take;
   assign command.op    = tok_op;
   assign command.sel   = tok_sel;
   assign command.word  = tok_word;
-  assign command.index = tok_index;
+  assign command.index = {tok_index[INDEX_W-1:EXACT_INDEX_W], tok_index_next[EXACT_INDEX_W-1:0]};
 
   always_ff @(posedge clk) begin
     if (!rst_n)
@@ -57,7 +69,7 @@
   logic [PORTS-1:0]  entry_write;
   logic [PORTS-1:0]  entry_clk;
 
-  assign root_write = take & (tok_op == OP_ROOT_COMMIT);
+  assign root_write = first_take & (tok_op == OP_ROOT_COMMIT);
 
   always_ff @(posedge clk) begin
     if (!rst_n)
@@ -133,8 +145,8 @@
     else begin
       lookup_q  <= in_lookup;
       token_q   <= take;
-      node_ce_q <= (in_lookup & entry_valid & (|entry_node)) | (take & node_access(tok_op, tok_sel, 0));
-      node_we_q <= take & node_write(tok_op, tok_sel, 0);
+      node_ce_q <= (in_lookup & entry_valid & (|entry_node)) | (first_take & node_access(tok_op, tok_sel, 0));
+      node_we_q <= first_take & node_write(tok_op, tok_sel, 0);
     end
   end
 
diff -ruN a/rtl/lir_update.sv b/rtl/lir_update.sv
--- a/rtl/lir_update.sv
+++ b/rtl/lir_update.sv
@@ -22,6 +22,8 @@
   output logic [3:0]         tok_sel,
   output logic [1:0]         tok_word,
   output logic [INDEX_W-1:0] tok_index,
+  output logic [INDEX_W-1:0] tok_index_next,
+  output logic               sweep_step,
   output logic               exact_ready,
   input  logic               tok_taken,
   input  logic               tok_done,
@@ -37,21 +39,35 @@
 
   assign sweep_last = (tok_index[7:0] == 8'hFF);
 
+  // The sweep moves on at the edge where the take of its index is seen, so
+  // in that cycle the next index is the current one plus one. ROOT may take
+  // the slot of that cycle too, with the next index (release 1.2). The take
+  // of index 255 ends the sweep, and no token is taken after it.
+  assign sweep_step = core_rst_n & tok_pending & tok_taken & ~exact_ready & ~sweep_last;
+
+  always_comb begin
+    tok_index_next = tok_index;
+    if (!core_rst_n)
+      tok_index_next = '0;
+    else if (sweep_step)
+      tok_index_next = tok_index + 1'b1;
+    else if (!tok_pending && exact_ready && command_start)
+      tok_index_next = command_index;
+  end
+
   // After every core reset the exact table is swept with 256 clear tokens
   // (index 0 to 255) before any command is taken, because the macros come up
   // holding anything. A token stays pending until tok_taken is seen.
   always_ff @(posedge clk) begin
+    tok_index <= tok_index_next;
     if (!core_rst_n) begin
       tok_pending <= 1'b0;
       tok_op      <= OP_EXACT_CLEAR;
       tok_sel     <= '0;
       tok_word    <= '0;
-      tok_index   <= '0;
       exact_ready <= 1'b0;
     end else if (tok_pending) begin
-      if (tok_taken && !exact_ready && !sweep_last) begin
-        tok_index <= tok_index + 1'b1;
-      end else if (tok_taken) begin
+      if (tok_taken && (exact_ready || sweep_last)) begin
         tok_pending <= 1'b0;
         exact_ready <= 1'b1;
       end
@@ -62,7 +78,6 @@
       tok_op      <= command_op;
       tok_sel     <= command_sel;
       tok_word    <= command_word;
-      tok_index   <= command_index;
     end
   end
 
