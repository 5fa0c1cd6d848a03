--- a/rtl/lir_apb_bridge.sv
+++ b/rtl/lir_apb_bridge.sv
@@ -35,7 +35,10 @@ module lir_apb_bridge (
 
   apb_state_t state;
   logic       acknowledge_sync;
+  logic       pending;
   logic       transfer;
+  logic       core_was_down;
+  logic       refuse_owed;
   logic       start;
   logic       refuse;
   logic       abort;
@@ -50,9 +53,10 @@ module lir_apb_bridge (
   // A select in the access phase's last cycle belongs to the transfer that
   // is ending. Any other select starts one, also in the access phase, so that
   // a transfer that arrived during an APB reset is still served after it.
-  assign transfer = (state == A_IDLE) && apb_psel && !(apb_penable && apb_pready);
-  assign start    = transfer && !core_down;
-  assign refuse   = transfer && core_down;
+  assign pending  = apb_psel && !(apb_penable && apb_pready);
+  assign transfer = (state == A_IDLE) && pending;
+  assign start    = transfer && !core_down && !refuse_owed;
+  assign refuse   = transfer && (core_down || refuse_owed);
   assign abort    = (state == A_REQUEST) && core_down;
   assign answer   = (state == A_REQUEST) && !core_down && acknowledge_sync;
 
@@ -92,6 +96,19 @@ module lir_apb_bridge (
   // Transfer control
   // ==========================================================================
 
+  // A transfer that is waiting, for an old acknowledge to fall or for the
+  // APB side to leave its own reset, when the bridge first sees the core go
+  // down is refused once the bridge is idle, even if the flag has cleared by
+  // then. The mark outlives an APB reset, and falls with the select.
+  always_ff @(posedge apb_clk) begin
+    core_was_down <= core_down;
+
+    if (refuse || !pending)
+      refuse_owed <= 1'b0;
+    else if (core_down && !core_was_down && state != A_REQUEST)
+      refuse_owed <= 1'b1;
+  end
+
   // After a reset of either side, the synchronized acknowledge must be low on
   // two edges in a row before a request is raised. An acknowledge that the
   // core raised for the dropped request can still be in the synchronizer
--- a/rtl/lir_control.sv
+++ b/rtl/lir_control.sv
@@ -50,26 +50,37 @@ module lir_control
     .rst_n_sync (apb_rst_n_sync)
   );
 
-  // The core reset is seen on apb_clk at once and released two edges after
-  // rst_n rises, so a pulse shorter than one apb_clk period is not missed.
+  // The core-in-reset flag falls with rst_n at any moment and rises at the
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
 
-  // The flag falls with rst_n at any moment, so it is resampled before it
-  // reaches the bridge's state, to avoid flops that disagree at one edge.
-  logic core_up_sync;
+  // The bridge reads the flag through one flop, so that its flops never
+  // disagree at an edge near the fall. The flop has a whole apb_clk period
+  // to settle.
+  logic core_seen;
 
-  lir_sync u_core_flag_sync (
-    .clk (apb_clk),
-    .d   (core_up),
-    .q   (core_up_sync)
-  );
+  always_ff @(posedge apb_clk) begin
+    core_seen <= core_up;
+  end
+
+  assign core_down = !core_seen;
 
-  assign core_down = !core_up_sync;
+  // Until the bridge has seen the flag it can raise a request that it will
+  // abort, so the core arms only on the bridge's own view of the flag.
+  logic core_seen_sync;
+
+  lir_sync u_seen_sync (
+    .clk (clk),
+    .d   (core_seen),
+    .q   (core_seen_sync)
+  );
 
   // ==========================================================================
   // APB side
@@ -121,6 +132,7 @@ module lir_control
     .clk            (clk),
     .core_rst_n     (core_rst_n),
     .scan_en        (scan_en),
+    .core_seen      (core_seen_sync),
     .request        (request),
     .request_addr   (request_addr),
     .request_wdata  (request_wdata),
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
--- a/rtl/lir_regfile.sv
+++ b/rtl/lir_regfile.sv
@@ -8,6 +8,7 @@ module lir_regfile
   input  logic         clk,
   input  logic         core_rst_n,
   input  logic         scan_en,
+  input  logic         core_seen,
 
   // request from the apb_clk domain
   input  logic         request,
@@ -43,7 +44,8 @@ module lir_regfile
     C_IDLE,
     C_BUSY,
     C_ISSUED,
-    C_ACKED
+    C_ACKED,
+    C_ARMING
   } core_state_t;
 
   core_state_t state;
@@ -183,9 +185,11 @@ module lir_regfile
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
@@ -245,9 +249,12 @@ module lir_regfile
   assign command_start = perform && write_command;
   assign enter_acked   = (perform && !write_command) || ((state == C_ISSUED) && request_sync && command_taken);
 
-  // A request that falls before its acknowledge is dropped without one. A
-  // token that was already raised still runs, and the next command waits for
-  // it because the command stays busy until the token leaves the pipeline.
+  // After its reset the core arms only once the APB side has shown the core
+  // in reset and then out of it, with the request low, so that a request the
+  // bridge raised before it saw the reset is never served. A request that
+  // falls before its acknowledge is dropped without one. A token that was
+  // already raised still runs, and the next command waits for it because the
+  // command stays busy until the token leaves the pipeline.
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
       state       <= C_UNARMED;
@@ -255,7 +262,11 @@ module lir_regfile
     end else begin
       case (state)
         C_UNARMED: begin
-          if (!request_sync)
+          if (!core_seen)
+            state <= C_ARMING;
+        end
+        C_ARMING: begin
+          if (core_seen && !request_sync)
             state <= C_IDLE;
         end
         C_IDLE: begin
