diff -ruN a/rtl/lir_root.sv b/rtl/lir_root.sv
--- a/rtl/lir_root.sv
+++ b/rtl/lir_root.sv
@@ -30,15 +30,36 @@
   // ==========================================================================
 
   // The control unit drops or replaces tok_pending only at the edge where it
-  // sees tok_taken, so no token is taken in the cycle after a take.
+  // sees tok_taken, so a command token is never taken in the cycle after a
+  // take. A sweep token can be: in the cycle after a sweep take, tok_index
+  // still holds the index just taken, so the take uses the next one. After
+  // index 255 no sweep token is taken. Sweep tokens are exact clears, which
+  // access no node and write no root entry, so those enables follow the
+  // first take alone.
+  //
+  // sweep_taken repeats tok_taken beside the update engine, where the index
+  // is formed. It has no reset: a take in the cycle that a core reset
+  // begins leaves it at 1 for one cycle, in which tok_pending is 0.
+  logic     sweep_taken;
+  logic     sweep_last;
+  logic     first_take;
+  logic     sweep_take;
   logic     take;
   command_t command;
 
-  assign take          = tok_pending & ~tok_taken & ~in_lookup;
+  assign sweep_last    = &tok_index[EXACT_INDEX_W-1:0];
+  assign first_take    = tok_pending & ~tok_taken & ~in_lookup;
+  assign sweep_take    = tok_pending & sweep_taken & ~exact_ready & ~sweep_last & ~in_lookup;
+  assign take          = first_take | sweep_take;
   assign command.op    = tok_op;
   assign command.sel   = tok_sel;
   assign command.word  = tok_word;
-  assign command.index = tok_index;
+  assign command.index = {tok_index[INDEX_W-1:EXACT_INDEX_W],
+                          tok_index[EXACT_INDEX_W-1:0] + EXACT_INDEX_W'(sweep_taken)};
+
+  always_ff @(posedge clk) begin
+    sweep_taken <= take;
+  end
 
   always_ff @(posedge clk) begin
     if (!rst_n)
@@ -57,7 +78,7 @@
   logic [PORTS-1:0]  entry_write;
   logic [PORTS-1:0]  entry_clk;
 
-  assign root_write = take & (tok_op == OP_ROOT_COMMIT);
+  assign root_write = first_take & (tok_op == OP_ROOT_COMMIT);
 
   always_ff @(posedge clk) begin
     if (!rst_n)
@@ -133,14 +154,20 @@
     else begin
       lookup_q  <= in_lookup;
       token_q   <= take;
-      node_ce_q <= (in_lookup & entry_valid & (|entry_node)) | (take & node_access(tok_op, tok_sel, 0));
-      node_we_q <= take & node_write(tok_op, tok_sel, 0);
+      node_ce_q <= (in_lookup & entry_valid & (|entry_node)) | (first_take & node_access(tok_op, tok_sel, 0));
+      node_we_q <= first_take & node_write(tok_op, tok_sel, 0);
     end
   end
 
+  // While the sweep runs, the slot register loads in every cycle, so that
+  // its clock gate's enable does not wait for the sweep take.
+  logic sweep_open;
+
+  assign sweep_open = tok_pending & ~exact_ready;
+
   lir_clock_gate u_data_gate (
     .clk         (clk),
-    .enable      (in_lookup | take),
+    .enable      (in_lookup | take | sweep_open),
     .test_enable (scan_en),
     .gclk        (data_clk)
   );
