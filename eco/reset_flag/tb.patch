--- a/tb/lir_tb.sv
+++ b/tb/lir_tb.sv
@@ -25,14 +25,17 @@
   localparam logic [11:0] ADDR_STATUS = 12'h004;
   localparam logic [11:0] ADDR_CONFIG = 12'h008;
   localparam logic [11:0] ADDR_CMD    = 12'h010;
+  localparam logic [11:0] ADDR_DATA0  = 12'h020;
 
   // ============================================================================
   // Clocks and design
   // ============================================================================
 
   real    period_ns;
+  real    apb_period_ns;
   int     clk_period_ps;
   int     clk_high_ps;
+  int     apb_period_ps;
   int     apb_offset_ps;
   int     seed;
   bit     trace_apb;
@@ -93,6 +96,10 @@
     check_idle_zero = $test$plusargs("idle_zero");
     clk_period_ps = int'(period_ns * 1000.0);
     clk_high_ps   = clk_period_ps / 2;
+    if (!$value$plusargs("apb_period_ns=%f", apb_period_ns))
+      apb_period_ns = APB_PERIOD_PS / 1000.0;
+    // Rounded to even picoseconds, because the clock toggles every half period
+    apb_period_ps = 2 * int'(apb_period_ns * 500.0);
     apb_offset_ps = 1234 + 811 * seed;
     apb_offset_ps = apb_offset_ps % APB_PERIOD_PS;
     if (test_name == "random")
@@ -118,8 +125,8 @@
     #1ps;
     #(apb_offset_ps * 1ps);
     forever begin
-      #((APB_PERIOD_PS / 2) * 1ps) apb_clk = 1'b1;
-      #((APB_PERIOD_PS / 2) * 1ps) apb_clk = 1'b0;
+      #((apb_period_ps / 2) * 1ps) apb_clk = 1'b1;
+      #((apb_period_ps / 2) * 1ps) apb_clk = 1'b0;
     end
   end
 
@@ -140,9 +147,9 @@
     int core_first;
     int apb_first;
     core_first = 1 + clk_period_ps - clk_high_ps;
-    apb_first  = 1 + apb_offset_ps + APB_PERIOD_PS / 2;
+    apb_first  = 1 + apb_offset_ps + apb_period_ps / 2;
     return edge_distance_ps(at_ps, core_first, clk_period_ps) < 40
-        || edge_distance_ps(at_ps, apb_first, APB_PERIOD_PS) < 40;
+        || edge_distance_ps(at_ps, apb_first, apb_period_ps) < 40;
   endfunction
 
   task automatic settle_off_edges();
@@ -546,7 +553,7 @@
     end
     if (core_fall_ps > deadline)
       deadline = core_fall_ps;
-    return deadline + SERVE_CYCLES * APB_PERIOD_PS;
+    return deadline + SERVE_CYCLES * apb_period_ps;
   endfunction
 
   // One transfer from the current rising edge of apb_clk. It ends at a rising
@@ -642,10 +649,10 @@
     // end with pslverr, and one that completes at the first two apb_clk edges
     // after rst_n falls may end either way, with data from before the reset.
     after_fall = core_reset_count > 0 && now_ps() > core_fall_ps
-                 && now_ps() - core_fall_ps <= 2 * APB_PERIOD_PS;
+                 && now_ps() - core_fall_ps <= 2 * apb_period_ps;
     if (after_fall)
       return;
-    if (slverr && outcome == 0 && start_ps - core_release_ps > 4 * APB_PERIOD_PS)
+    if (slverr && outcome == 0 && start_ps - core_release_ps > 4 * apb_period_ps)
       fail($sformatf("%s ended with apb_pslverr, %0d ps after rst_n rose", text, start_ps - core_release_ps));
     if (!slverr && outcome == 1)
       fail($sformatf("%s completed without apb_pslverr", text));
@@ -672,7 +679,7 @@
       if (!completed)
         continue;
       if (slverr) begin
-        if (start_ps > core_release_ps + 4 * APB_PERIOD_PS && rst_n === 1'b1)
+        if (start_ps > core_release_ps + 4 * apb_period_ps && rst_n === 1'b1)
           fail("STATUS read ended with apb_pslverr outside a core reset");
         continue;
       end
@@ -758,12 +765,269 @@
   // This also holds for a pulse that ends before that first edge.
   always @(posedge apb_clk) begin
     if (apb_fall_ps < apb_edge_ps && apb_pready !== 1'b0
-        && (apb_rst_n !== 1'b1 || now_ps() - apb_release_ps < 2 * APB_PERIOD_PS))
+        && (apb_rst_n !== 1'b1 || now_ps() - apb_release_ps < 2 * apb_period_ps))
       fail($sformatf("apb_pready is %b after apb_rst_n fell at %0d ps", apb_pready, apb_fall_ps));
     apb_edge_ps = now_ps();
   end
 
   // ============================================================================
+  // Core reset against the APB side
+  // ============================================================================
+
+  // +test=reset_flag pulses rst_n around single transfers. Each fall is
+  // placed from the apb_clk edge E0 at which the transfer's setup phase is
+  // driven, so E1 samples it. A fall or rise within FLAG_GUARD_PS of a clock
+  // edge is moved later by whole guards with its width kept, because an
+  // event exactly at an edge is a race in simulation.
+  //
+  //   STATUS write of 0x4
+  //     fall      E0 + 100 ps + k * 125 ps, up to 10 clk cycles after E1
+  //     width     50, 380, 1300, 2200 and 3000 ps
+  //     before    8 idle apb_clk cycles, or a STATUS read that ends at E0
+  //   DATA0 read
+  //     fall      E0 + 200 ps + k * apb_clk / 4, up to one period after the
+  //               edge at which the read completes without a pulse
+  //     width     as for the write
+  //     before    a DATA0 write and 4 idle apb_clk cycles
+  //
+  // Every point starts from READY with STATUS at 0x6.
+  localparam int FLAG_GUARD_PS     = 20;
+  localparam int FLAG_STEP_PS      = 125;
+  localparam int FLAG_WIDTHS_PS[5] = '{50, 380, 1300, 2200, 3000};
+
+  function automatic bit flag_off_edges(longint at_ps);
+    int core_first;
+    int apb_first;
+    core_first = 1 + clk_period_ps - clk_high_ps;
+    apb_first  = 1 + apb_offset_ps + apb_period_ps / 2;
+    return edge_distance_ps(at_ps, core_first, clk_period_ps) >= FLAG_GUARD_PS
+        && edge_distance_ps(at_ps, apb_first, apb_period_ps) >= FLAG_GUARD_PS;
+  endfunction
+
+  function automatic longint flag_place(longint fall_ps, int width_ps);
+    while (!flag_off_edges(fall_ps) || !flag_off_edges(fall_ps + width_ps))
+      fall_ps += FLAG_GUARD_PS;
+    return fall_ps;
+  endfunction
+
+  // Rising edges of apb_clk from the fall up to this one
+  function automatic longint flag_edges(longint fall_ps);
+    if (now_ps() < fall_ps)
+      return 0;
+    return (now_ps() - fall_ps + apb_period_ps - 1) / apb_period_ps;
+  endfunction
+
+  task automatic flag_pulse(longint fall_ps, int width_ps);
+    #((fall_ps - now_ps()) * 1ps);
+    rst_n = 1'b0;
+    #(width_ps * 1ps);
+    rst_n = 1'b1;
+    core_pulse_busy = 1'b0;
+  endtask
+
+  // A transfer that completes before the fall must be served, one that
+  // completes at the first two apb_clk edges after it may end either way,
+  // and a later one must end with apb_pslverr.
+  task automatic flag_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
+                               input longint fall_ps, input string text, output logic [31:0] read_data,
+                               output longint edges, output bit served);
+    bit slverr;
+    bit completed;
+    apb_transfer(write, address, data, read_data, slverr, completed);
+    edges  = flag_edges(fall_ps);
+    served = completed && !slverr;
+    if (!completed)
+      return;
+    if (edges == 0 && slverr)
+      fail($sformatf("%s ended with apb_pslverr before rst_n fell", text));
+    if (edges >= 3 && !slverr)
+      fail($sformatf("%s completed without apb_pslverr at apb_clk edge %0d after rst_n fell", text, edges));
+  endtask
+
+  // Every STATUS read served after the first two apb_clk edges from the fall
+  // must show CORE_RESET, until READY rises within the sweep's bound.
+  task automatic flag_recover(longint fall_ps, string text);
+    logic [31:0] read_data;
+    bit          slverr;
+    bit          completed;
+    longint      start_ps;
+    if (core_pulse_busy) begin
+      wait (!core_pulse_busy);
+      @(posedge apb_clk);
+    end
+    forever begin
+      last_progress_ps = now_ps();
+      if (now_ps() > core_release_ps + (SWEEP_CYCLES + 4) * clk_period_ps + SERVE_CYCLES * apb_period_ps) begin
+        fail($sformatf("%s: READY still 0 %0d ps after rst_n rose", text, now_ps() - core_release_ps));
+        return;
+      end
+      start_ps = now_ps();
+      apb_transfer(1'b0, ADDR_STATUS, 32'h0, read_data, slverr, completed);
+      if (!completed)
+        continue;
+      if (slverr) begin
+        if (start_ps > core_release_ps + 4 * apb_period_ps)
+          fail($sformatf("%s: STATUS read %0d ps after rst_n rose ended with apb_pslverr", text,
+                         start_ps - core_release_ps));
+        continue;
+      end
+      if (flag_edges(fall_ps) <= 2)
+        continue;
+      if (read_data[2] !== 1'b1) begin
+        fail($sformatf("%s: STATUS reads 0x%h after the pulse, CORE_RESET is 0", text, read_data));
+        return;
+      end
+      if (read_data !== 32'h4 && read_data !== 32'h6) begin
+        fail($sformatf("%s: STATUS reads 0x%h after the pulse, expected 0x4 or 0x6", text, read_data));
+        return;
+      end
+      if (read_data[1])
+        return;
+    end
+  endtask
+
+  // A failed point can leave CORE_RESET at 0, so STATUS is restored by a
+  // long pulse with the APB side idle.
+  task automatic flag_start();
+    logic [31:0] read_data;
+    bit          slverr;
+    bit          completed;
+    for (int attempt = 0; attempt < 3; attempt++) begin
+      last_progress_ps = now_ps();
+      apb_transfer(1'b0, ADDR_STATUS, 32'h0, read_data, slverr, completed);
+      if (completed && !slverr && read_data === 32'h6)
+        return;
+      core_pulse(apb_period_ps, 20_000);
+      @(posedge apb_clk);
+      sweep_wait();
+    end
+    fail($sformatf("STATUS reads 0x%h after three restoring pulses, expected 0x6", read_data));
+  endtask
+
+  // Each point gives one mark: "." ended with apb_pslverr as required,
+  // "s" served at one of the first two edges after the fall, "x" failed.
+  task automatic flag_status_point(input string lead, input int offset_ps, input int width_ps,
+                                   output string mark);
+    logic [31:0] read_data;
+    longint      fall_ps;
+    longint      edges;
+    bit          served;
+    string       text;
+    int          errors_before;
+    flag_start();
+    errors_before = errors;
+    if (lead == "from idle")
+      repeat (8) @(posedge apb_clk);
+    fall_ps = flag_place(now_ps() + offset_ps, width_ps);
+    text = $sformatf("STATUS write %s, rst_n low at E0 + %0d ps for %0d ps", lead, fall_ps - now_ps(), width_ps);
+    core_pulse_busy = 1'b1;
+    fork
+      flag_pulse(fall_ps, width_ps);
+    join_none
+    flag_transfer(1'b1, ADDR_STATUS, 32'h4, fall_ps, text, read_data, edges, served);
+    if (trace_apb)
+      $display("lir_tb: %s: pslverr %b at edge %0d after the fall", text, !served, edges);
+    flag_recover(fall_ps, text);
+    mark = (errors != errors_before) ? "x" : served ? "s" : ".";
+  endtask
+
+  // Marks as for the write, and "-" for a read served before the fall
+  task automatic flag_read_point(input int offset_ps, input int width_ps, input logic [31:0] value,
+                                 output string mark);
+    logic [31:0] read_data;
+    longint      fall_ps;
+    longint      edges;
+    bit          served;
+    string       text;
+    int          errors_before;
+    flag_start();
+    errors_before = errors;
+    apb_access(1'b1, ADDR_DATA0, value, 32'h0, 32'h0, 0, "DATA0 write ahead of a pulse");
+    repeat (4) @(posedge apb_clk);
+    fall_ps = flag_place(now_ps() + offset_ps, width_ps);
+    text = $sformatf("DATA0 read, rst_n low at E0 + %0d ps for %0d ps", fall_ps - now_ps(), width_ps);
+    core_pulse_busy = 1'b1;
+    fork
+      flag_pulse(fall_ps, width_ps);
+    join_none
+    flag_transfer(1'b0, ADDR_DATA0, 32'h0, fall_ps, text, read_data, edges, served);
+    if (trace_apb)
+      $display("lir_tb: %s: pslverr %b at edge %0d after the fall", text, !served, edges);
+    if (served && edges == 0 && read_data !== value)
+      fail($sformatf("%s returned %h before rst_n fell, expected %h", text, read_data, value));
+    if (served && edges > 0 && read_data !== value && read_data !== 32'h0)
+      fail($sformatf("%s returned %h, neither the written %h nor the reset value", text, read_data, value));
+    flag_recover(fall_ps, text);
+    apb_access(1'b0, ADDR_DATA0, 32'h0, 32'h0, 32'hffff_ffff, 0, "DATA0 read after a core reset");
+    mark = (errors != errors_before) ? "x" : !served ? "." : (edges == 0) ? "-" : "s";
+  endtask
+
+  function automatic string flag_label(string text);
+    while (text.len() < 26)
+      text = {text, " "};
+    return text;
+  endfunction
+
+  // One line of marks for each width, with the falls in grid order
+  task automatic flag_run();
+    string       lead;
+    string       mark;
+    string       marks;
+    logic [31:0] read_data;
+    bit          slverr;
+    bit          completed;
+    longint      start_ps;
+    int          reference;
+    int          points;
+    wait (apb_rst_n === 1'b1);
+    repeat (4) @(posedge apb_clk);
+    sweep_wait();
+
+    // STATUS write
+    for (int behind = 0; behind < 2; behind++) begin
+      if (behind)
+        lead = "behind a read";
+      else
+        lead = "from idle";
+      foreach (FLAG_WIDTHS_PS[w]) begin
+        marks = "";
+        for (int offset = 100; offset <= apb_period_ps + 10 * clk_period_ps; offset += FLAG_STEP_PS) begin
+          flag_status_point(lead, offset, FLAG_WIDTHS_PS[w], mark);
+          marks = {marks, mark};
+        end
+        $display("lir_tb: %s width %4d ps  %s", flag_label({"STATUS write ", lead}), FLAG_WIDTHS_PS[w], marks);
+      end
+    end
+
+    // DATA0 read without a pulse
+    reference = 0;
+    flag_start();
+    apb_access(1'b1, ADDR_DATA0, 32'h0000_5a5a, 32'h0, 32'h0, 0, "DATA0 write");
+    repeat (3) begin
+      repeat (4) @(posedge apb_clk);
+      start_ps = now_ps();
+      apb_transfer(1'b0, ADDR_DATA0, 32'h0, read_data, slverr, completed);
+      if (!completed || slverr || read_data !== 32'h0000_5a5a)
+        fail($sformatf("DATA0 read without a pulse returned %h, pslverr %b", read_data, slverr));
+      if ((now_ps() - start_ps) / apb_period_ps > reference)
+        reference = int'((now_ps() - start_ps) / apb_period_ps);
+    end
+    $display("lir_tb: DATA0 read without a pulse completes at E0 + %0d periods", reference);
+
+    // DATA0 read
+    points = 0;
+    foreach (FLAG_WIDTHS_PS[w]) begin
+      marks = "";
+      for (int offset = 200; offset <= (reference + 1) * apb_period_ps; offset += apb_period_ps / 4) begin
+        flag_read_point(offset, FLAG_WIDTHS_PS[w], {16'ha5c3, 16'(points)}, mark);
+        marks = {marks, mark};
+        points++;
+      end
+      $display("lir_tb: %s width %4d ps  %s", flag_label("DATA0 read"), FLAG_WIDTHS_PS[w], marks);
+    end
+  endtask
+
+  // ============================================================================
   // Case file
   // ============================================================================
 
@@ -901,14 +1165,18 @@
     void'($urandom(seed + 17));
 
     #1ps;
-    file = $fopen(case_file, "r");
-    if (file == 0) begin
-      $display("ERROR: %s: cannot open %s", test_name, case_file);
-      $display("BENCH FAIL");
-      $finish;
+    if (test_name == "reset_flag")
+      case_file = "none";
+    else begin
+      file = $fopen(case_file, "r");
+      if (file == 0) begin
+        $display("ERROR: %s: cannot open %s", test_name, case_file);
+        $display("BENCH FAIL");
+        $finish;
+      end
     end
-    $display("lir_tb: run %s, cases %s, clk %0d ps, apb_clk 5000 ps from %0d ps", test_name, case_file,
-             clk_period_ps, apb_offset_ps);
+    $display("lir_tb: run %s, cases %s, clk %0d ps, apb_clk %0d ps from %0d ps", test_name, case_file,
+             clk_period_ps, apb_period_ps, apb_offset_ps);
 
     // Both resets from time 0; rst_n is released first, apb_rst_n later.
     // test_mode is 1 for the first 10 ns, where the reset pins pass straight
@@ -926,24 +1194,28 @@
       end
     join_none
 
-    while (next_line()) begin
-      last_progress_ps = now_ps();
-      case (word)
-        "ranges":
-          ;
-        "note":
-          $display("lir_tb: %s", line.substr(5, line.len() - 1));
-        "phase":
-          run_phase();
-        "finish":
-          break;
-        default:
-          fail($sformatf("unknown line '%s' in %s", line, case_file));
-      endcase
+    if (test_name == "reset_flag")
+      flag_run();
+    else begin
+      while (next_line()) begin
+        last_progress_ps = now_ps();
+        case (word)
+          "ranges":
+            ;
+          "note":
+            $display("lir_tb: %s", line.substr(5, line.len() - 1));
+          "phase":
+            run_phase();
+          "finish":
+            break;
+          default:
+            fail($sformatf("unknown line '%s' in %s", line, case_file));
+        endcase
+      end
+      $fclose(file);
+      if (word != "finish")
+        fail($sformatf("%s ends before its finish line", case_file));
     end
-    $fclose(file);
-    if (word != "finish")
-      fail($sformatf("%s ends before its finish line", case_file));
 
     stream_stopped = 1'b1;
     repeat (LATENCY + 8)
