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
@@ -93,6 +96,11 @@
     check_idle_zero = $test$plusargs("idle_zero");
     clk_period_ps = int'(period_ns * 1000.0);
     clk_high_ps   = clk_period_ps / 2;
+    if (!$value$plusargs("apb_period_ns=%f", apb_period_ns))
+      apb_period_ns = APB_PERIOD_PS / 1000.0;
+    // Rounded to even picoseconds, because the clock toggles every half period
+    apb_period_ps = 2 * int'(apb_period_ns * 500.0);
+    bypass_test   = test_name == "reset_test_mode";
     apb_offset_ps = 1234 + 811 * seed;
     apb_offset_ps = apb_offset_ps % APB_PERIOD_PS;
     if (test_name == "random")
@@ -118,8 +126,8 @@
     #1ps;
     #(apb_offset_ps * 1ps);
     forever begin
-      #((APB_PERIOD_PS / 2) * 1ps) apb_clk = 1'b1;
-      #((APB_PERIOD_PS / 2) * 1ps) apb_clk = 1'b0;
+      #((apb_period_ps / 2) * 1ps) apb_clk = 1'b1;
+      #((apb_period_ps / 2) * 1ps) apb_clk = 1'b0;
     end
   end
 
@@ -140,9 +148,9 @@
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
@@ -421,7 +429,7 @@
     // Outputs are judged once the first reset has acted
     if (cycle >= 3)
       outputs_armed = 1'b1;
-    if (outputs_armed)
+    if (outputs_armed && !bypass_test)
       take_output();
 
     if (drove_valid && !in_reset) begin
@@ -546,7 +554,7 @@
     end
     if (core_fall_ps > deadline)
       deadline = core_fall_ps;
-    return deadline + SERVE_CYCLES * APB_PERIOD_PS;
+    return deadline + SERVE_CYCLES * apb_period_ps;
   endfunction
 
   // One transfer from the current rising edge of apb_clk. It ends at a rising
@@ -642,10 +650,10 @@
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
@@ -672,7 +680,7 @@
       if (!completed)
         continue;
       if (slverr) begin
-        if (start_ps > core_release_ps + 4 * APB_PERIOD_PS && rst_n === 1'b1)
+        if (start_ps > core_release_ps + 4 * apb_period_ps && rst_n === 1'b1)
           fail("STATUS read ended with apb_pslverr outside a core reset");
         continue;
       end
@@ -758,12 +766,739 @@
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
+  // Core reset in test mode
+  // ============================================================================
+
+  // +test=reset_test_mode keeps test_mode at 1 from power-up, so the reset
+  // synchronizers are bypassed, and pulses rst_n while lookups run in nine
+  // slots of ten. A pulse is set by its width and the phase of its fall after
+  // a rising edge of clk, which fix the clk edges that it holds, and lies
+  // either inside one apb_clk period or across one rising edge of apb_clk.
+  // The fall is searched on a 10 ps grid for the phase nearest the set one
+  // that keeps both, with each end of the pulse at least BYPASS_GUARD_PS
+  // from every rising edge of either clock.
+  //
+  //   width   100, 300, 600, 900, 1200, 1500, 1800 and 2000 ps
+  //   phase   100, 300, 500, 700 and 850 ps after a clk edge
+  //   set     the pairs that hold no, one or two clk edges, each inside an
+  //           apb_clk period and across an apb_clk edge
+  //
+  // The APB side is idle during the pulse. STATUS is then read from the next
+  // apb_clk edge until READY is 1, CORE_RESET is cleared, and STATUS must
+  // read 0x2 before the next pulse.
+  localparam int BYPASS_GUARD_PS     = 40;
+  localparam int BYPASS_GRID_PS      = 10;
+  localparam int BYPASS_GAP_CYCLES   = 40;
+  localparam int BYPASS_WIDTHS_PS[8] = '{100, 300, 600, 900, 1200, 1500, 1800, 2000};
+  localparam int BYPASS_PHASES_PS[5] = '{100, 300, 500, 700, 850};
+
+  typedef struct packed {
+    longint      sample_cycle;
+    logic [63:0] context_bits;
+    bit          valid;
+    bit          dropped;
+    bit          lost;
+    bit          free;
+  } bypass_lookup_t;
+
+  bit              bypass_test;
+  bypass_lookup_t  bypass_sent[$];
+  longint          bypass_cycle;
+  bit              bypass_fell;
+  bit              bypass_low;
+  bit              bypass_first_edge;
+  int              bypass_edges;
+  bit              bypass_first_due;
+  bit              bypass_stuck;
+  int              bypass_pulses;
+  longint          bypass_rise_ps;
+  string           bypass_text;
+  int              bypass_counts[string];
+  bit              bypass_reported[string];
+
+  // Each failed check is printed and counted once for each pulse
+  function automatic void bypass_fail(string check, string detail);
+    if (bypass_reported.exists(check))
+      return;
+    bypass_reported[check] = 1'b1;
+    if (bypass_counts.exists(check))
+      bypass_counts[check]++;
+    else
+      bypass_counts[check] = 1;
+    fail($sformatf("%s: %s%s", bypass_text, check, detail));
+  endfunction
+
+  // Lookups and outputs
+  // ---------------------------------------------------------------------------
+  // Every descriptor is booked at the edge that samples it. One sampled while
+  // rst_n is low is dropped. One in flight at a clk edge that sees rst_n low
+  // is lost, and one in flight across a pulse that no clk edge sees may give
+  // its result or not. Every other one must give its result 29 cycles later.
+  // Results are kind 0, because no table is written.
+  always @(negedge rst_n)
+    bypass_fell = 1'b1;
+
+  function automatic void bypass_check_output(bypass_lookup_t due);
+    logic [91:0] expected;
+    expected = {due.context_bits, 28'h0};
+    if ($isunknown(out_valid) || $isunknown(out_desc)) begin
+      bypass_fail("out_valid or out_desc is unknown", $sformatf(": out_valid %b, out_desc %h", out_valid, out_desc));
+      return;
+    end
+    if (out_valid) begin
+      if (!due.valid || due.dropped || due.lost)
+        bypass_fail("out_valid is 1 with no result due", $sformatf(": out_desc %h", out_desc));
+      else if (out_desc !== expected)
+        bypass_fail("result differs from the lookup's", $sformatf(": out_desc %h, expected %h of the lookup sampled at cycle %0d",
+                                                                  out_desc, expected, due.sample_cycle));
+      else begin
+        lookups_checked++;
+        max_latency = LATENCY;
+      end
+      return;
+    end
+    if (due.valid && !due.dropped && !due.lost && !due.free)
+      bypass_fail("no result for a lookup", $sformatf(": context %h sampled at cycle %0d", due.context_bits,
+                                                      due.sample_cycle));
+    // In the cycle after the first edge of a reset, out_desc may hold the
+    // result that was due at that edge.
+    if (out_desc !== '0 && !(bypass_first_edge && due.valid && !due.dropped && out_desc === expected))
+      bypass_fail("out_desc is not 0 while out_valid is 0", $sformatf(": out_desc %h", out_desc));
+  endfunction
+
+  always @(posedge clk) begin
+    bypass_lookup_t due;
+    bypass_lookup_t entry;
+    bit             low;
+    if (bypass_test) begin
+      // The bench's own queue of lookups is not judged in this run
+      in_flight.delete();
+      low = rst_n !== 1'b1;
+      bypass_cycle++;
+      due = '0;
+      if (bypass_sent.size() > 0 && bypass_sent[0].sample_cycle + LATENCY == bypass_cycle)
+        due = bypass_sent.pop_front();
+      if (bypass_cycle >= 3)
+        bypass_check_output(due);
+
+      foreach (bypass_sent[n]) begin
+        if (low)
+          bypass_sent[n].lost = 1'b1;
+        else if (bypass_fell)
+          bypass_sent[n].free = 1'b1;
+      end
+      bypass_first_edge = low && (!bypass_low || bypass_fell);
+      if (bypass_first_edge)
+        bypass_first_due = bypass_sent.size() > 0 && bypass_sent[0].valid && !bypass_sent[0].dropped;
+      if (low)
+        bypass_edges++;
+      bypass_low  = low;
+      bypass_fell = 1'b0;
+
+      entry = '0;
+      entry.sample_cycle = bypass_cycle;
+      entry.valid        = in_valid === 1'b1;
+      entry.context_bits = in_desc[63:0];
+      entry.dropped      = low;
+      bypass_sent.push_back(entry);
+    end
+  end
+
+  // Pulse placement
+  // ---------------------------------------------------------------------------
+  function automatic int bypass_phase(longint at_ps, int first_ps, int clock_ps);
+    longint phase;
+    phase = (at_ps - first_ps) % clock_ps;
+    if (phase < 0)
+      phase += clock_ps;
+    return int'(phase);
+  endfunction
+
+  // Rising edges of a clock inside the pulse, or -1 where an end of the
+  // pulse lies within the guard of an edge
+  function automatic int bypass_edges_inside(longint fall_ps, int width_ps, int first_ps, int clock_ps);
+    int phase;
+    int rise;
+    phase = bypass_phase(fall_ps, first_ps, clock_ps);
+    rise  = (phase + width_ps) % clock_ps;
+    if (phase < BYPASS_GUARD_PS || clock_ps - phase < BYPASS_GUARD_PS
+        || rise < BYPASS_GUARD_PS || clock_ps - rise < BYPASS_GUARD_PS)
+      return -1;
+    return (phase + width_ps) / clock_ps;
+  endfunction
+
+  function automatic int bypass_core_first();
+    return 1 + clk_period_ps - clk_high_ps;
+  endfunction
+
+  function automatic int bypass_apb_first();
+    return 1 + apb_offset_ps + apb_period_ps / 2;
+  endfunction
+
+  // Whether a result is due at the clk edge at edge_ps, from the descriptors
+  // already sampled or from the frame of the stream ahead. Called between
+  // clk edges.
+  function automatic bit bypass_due(longint edge_ps);
+    longint last_ps;
+    longint sample;
+    last_ps = now_ps() - bypass_phase(now_ps(), bypass_core_first(), clk_period_ps);
+    sample  = bypass_cycle + (edge_ps - last_ps) / clk_period_ps - (LATENCY - 1);
+    if (sample > bypass_cycle)
+      return (frame_slot + sample - 1 - bypass_cycle) % 10 != 9;
+    foreach (bypass_sent[n])
+      if (bypass_sent[n].sample_cycle == sample)
+        return bypass_sent[n].valid;
+    return 1'b0;
+  endfunction
+
+  // The earliest fall at or after from_ps, within six apb_clk periods or 24
+  // clk periods, whose pulse holds the given clk edges and apb_clk edges and
+  // whose phase is nearest the set one; -1 where there is none. A pulse that
+  // holds a clk edge must meet a result due at its first one, so that the
+  // result that the edge may load into out_desc is there.
+  function automatic longint bypass_place(longint from_ps, int width_ps, int phase_ps, int clk_edges, int apb_edges);
+    longint start_ps;
+    longint window_ps;
+    longint best_ps;
+    int     best_cost;
+    int     cost;
+    int     phase;
+    start_ps  = from_ps + clk_period_ps - bypass_phase(from_ps, bypass_core_first(), clk_period_ps);
+    window_ps = 6 * apb_period_ps;
+    if (window_ps < 24 * clk_period_ps)
+      window_ps = 24 * clk_period_ps;
+    best_ps   = -1;
+    best_cost = 0;
+    for (longint at_ps = start_ps; at_ps < start_ps + window_ps; at_ps += BYPASS_GRID_PS) begin
+      if (bypass_edges_inside(at_ps, width_ps, bypass_core_first(), clk_period_ps) != clk_edges
+          || bypass_edges_inside(at_ps, width_ps, bypass_apb_first(), apb_period_ps) != apb_edges)
+        continue;
+      phase = bypass_phase(at_ps, bypass_core_first(), clk_period_ps);
+      if (clk_edges > 0 && !bypass_due(at_ps - phase + clk_period_ps))
+        continue;
+      cost = phase - phase_ps;
+      if (cost < 0)
+        cost = -cost;
+      if (best_ps < 0 || cost < best_cost) begin
+        best_ps   = at_ps;
+        best_cost = cost;
+      end
+    end
+    return best_ps;
+  endfunction
+
+  // STATUS accesses
+  // ---------------------------------------------------------------------------
+  // Every STATUS transfer must complete within 32 apb_clk cycles of its setup
+  // phase. One whose setup phase is sampled at the first three apb_clk edges
+  // after rst_n rises may end with apb_pslverr, and one more edge is allowed
+  // for a rise within the recovery time of the APB side's synchronizer.
+  task automatic bypass_access(input bit write, input logic [31:0] data, output logic [31:0] read_data,
+                               output bit completed, output bit served);
+    bit     slverr;
+    longint setup_ps;
+    string  what;
+    what     = write ? "write" : "read";
+    setup_ps = now_ps() + apb_period_ps;
+    apb_transfer(write, ADDR_STATUS, data, read_data, slverr, completed);
+    served = completed && !slverr;
+    if (!served)
+      read_data = 32'h0;
+    if (!completed) begin
+      bypass_fail($sformatf("STATUS %s did not complete within %0d apb_clk cycles of its setup phase", what,
+                            SERVE_CYCLES), "");
+      bypass_stuck = 1'b1;
+      return;
+    end
+    if (slverr && setup_ps - core_release_ps > 4 * apb_period_ps)
+      bypass_fail($sformatf("STATUS %s ended with apb_pslverr after the fourth apb_clk edge from the rise", what),
+                  $sformatf(": setup phase sampled %0d ps after rst_n rose", setup_ps - core_release_ps));
+  endtask
+
+  // Reads STATUS until READY is 1, or until a read that starts after edge
+  // 2,564 from the rise of rst_n still shows it at 0. With judge set, every
+  // read must show CORE_RESET, and READY must be 0 on the first read after a
+  // pulse that reset the core.
+  task automatic bypass_wait_ready(input bit judge, input bit core_was_reset, output logic [31:0] read_data,
+                                   output bit completed);
+    bit     served;
+    bit     first;
+    longint start_ps;
+    first = 1'b1;
+    forever begin
+      last_progress_ps = now_ps();
+      start_ps = now_ps();
+      bypass_access(1'b0, 32'h0, read_data, completed, served);
+      if (!completed)
+        return;
+      if (served) begin
+        if (judge && read_data[2] !== 1'b1) begin
+          bypass_fail("CORE_RESET is 0 after the pulse", $sformatf(": STATUS reads 0x%h", read_data));
+          return;
+        end
+        if (judge && read_data !== 32'h4 && read_data !== 32'h6) begin
+          bypass_fail("STATUS is neither 0x4 nor 0x6 after the pulse", $sformatf(": STATUS reads 0x%h", read_data));
+          return;
+        end
+        if (judge && first && core_was_reset && read_data[1] === 1'b1)
+          bypass_fail("READY is 1 at the first STATUS read after a reset of the core", "");
+        first = 1'b0;
+        if (read_data[1] === 1'b1)
+          return;
+      end
+      if (start_ps > core_release_ps + (SWEEP_CYCLES + 4) * clk_period_ps) begin
+        if (judge)
+          bypass_fail("READY is still 0 after edge 2,564 from the rise", $sformatf(": read started %0d ps after the rise",
+                                                                               start_ps - core_release_ps));
+        return;
+      end
+    end
+  endtask
+
+  // Clears CORE_RESET. A write that ends with apb_pslverr has no effect, so
+  // STATUS is read again and the write repeated.
+  task automatic bypass_clear(output bit cleared);
+    logic [31:0] read_data;
+    bit          completed;
+    bit          served;
+    cleared = 1'b0;
+    repeat (3) begin
+      bypass_access(1'b1, 32'h4, read_data, completed, served);
+      if (!completed)
+        return;
+      bypass_wait_ready(1'b0, 1'b0, read_data, completed);
+      if (!completed)
+        return;
+      if (read_data === 32'h2) begin
+        cleared = 1'b1;
+        return;
+      end
+      if (served) begin
+        bypass_fail("STATUS is not 0x2 after CORE_RESET was cleared", $sformatf(": STATUS reads 0x%h", read_data));
+        return;
+      end
+    end
+    bypass_fail("CORE_RESET is still 1 after three writes", "");
+  endtask
+
+  // Brings STATUS to 0x2, with a long pulse where a failed pulse left a
+  // transfer unfinished or STATUS at another value
+  task automatic bypass_settle();
+    logic [31:0] read_data;
+    bit          completed;
+    bit          cleared;
+    for (int attempt = 0; attempt < 3; attempt++) begin
+      last_progress_ps = now_ps();
+      if (attempt > 0 || bypass_stuck) begin
+        bypass_text = $sformatf("restoring pulse after pulse %0d", bypass_pulses);
+        bypass_reported.delete();
+        bypass_stuck = 1'b0;
+        core_pulse(apb_period_ps, 4 * apb_period_ps + 2000);
+        @(posedge apb_clk);
+      end
+      bypass_wait_ready(1'b0, 1'b0, read_data, completed);
+      if (!completed || read_data[1] !== 1'b1)
+        continue;
+      if (read_data === 32'h2)
+        return;
+      bypass_clear(cleared);
+      if (cleared)
+        return;
+    end
+    fail($sformatf("STATUS reads 0x%h after three restoring pulses, expected 0x2", read_data));
+  endtask
+
+  // One pulse
+  // ---------------------------------------------------------------------------
+  // Marks: "." passed, "x" failed, "-" no fall found in the window
+  task automatic bypass_point(input int width_ps, input int phase_ps, input int clk_edges, input bit across,
+                              output string mark);
+    logic [31:0] read_data;
+    longint      from_ps;
+    longint      fall_ps;
+    bit          completed;
+    bit          cleared;
+    int          errors_before;
+    string       edges_text;
+    string       place_text;
+    bypass_settle();
+    repeat (4)
+      @(posedge apb_clk);
+    @(negedge clk);
+    from_ps = now_ps() + apb_period_ps;
+    if (from_ps < bypass_rise_ps + BYPASS_GAP_CYCLES * clk_period_ps)
+      from_ps = bypass_rise_ps + BYPASS_GAP_CYCLES * clk_period_ps;
+    fall_ps = bypass_place(from_ps, width_ps, phase_ps, clk_edges, across);
+    if (fall_ps < 0) begin
+      mark = "-";
+      return;
+    end
+
+    bypass_pulses++;
+    edges_text = (clk_edges == 1) ? "1 clk edge" : $sformatf("%0d clk edges", clk_edges);
+    place_text = across ? "across an apb_clk edge" : "inside an apb_clk period";
+    bypass_text = $sformatf("pulse %0d (%0d ps wide, fall at clk phase %0d ps and apb_clk phase %0d ps, %s, %s)",
+                            bypass_pulses, width_ps, bypass_phase(fall_ps, bypass_core_first(), clk_period_ps),
+                            bypass_phase(fall_ps, bypass_apb_first(), apb_period_ps), edges_text, place_text);
+    bypass_reported.delete();
+    errors_before = errors;
+    last_progress_ps = now_ps();
+    #((fall_ps - now_ps()) * 1ps);
+    rst_n = 1'b0;
+    bypass_edges = 0;
+    #(width_ps * 1ps);
+    rst_n = 1'b1;
+    bypass_rise_ps = now_ps();
+    if (bypass_edges != clk_edges)
+      bypass_fail("pulse held other clk edges than planned", $sformatf(": %0d", bypass_edges));
+    if (clk_edges > 0 && !bypass_first_due)
+      bypass_fail("no result was due at the first clk edge of the pulse", "");
+
+    @(posedge apb_clk);
+    bypass_wait_ready(1'b1, clk_edges > 0, read_data, completed);
+    if (completed && read_data[2] === 1'b1 && read_data[1] === 1'b1)
+      bypass_clear(cleared);
+    mark = (errors != errors_before) ? "x" : ".";
+    $display("lir_tb: %s: %s", bypass_text, (mark == "x") ? "failed" : "passed");
+  endtask
+
+  function automatic string bypass_label(int count);
+    return (count == 0) ? "none" : $sformatf("%0d", count);
+  endfunction
+
+  task automatic bypass_run();
+    key_t  entry;
+    string marks;
+    string mark;
+    int    clk_edges;
+    int    rise;
+    int    placed[2][3];
+    string place_text;
+
+    // Lookups in nine slots of ten from power-up to the end
+    keys.delete();
+    entry.key        = {6'd5, 1'b1, 1'b1, 12'd100, 12'd200};
+    entry.old_result = 28'h0;
+    entry.new_result = 28'h0;
+    keys.push_back(entry);
+    entry.key        = {6'd63, 1'b1, 1'b0, 12'd4094, 12'd0};
+    keys.push_back(entry);
+    pattern      = "full";
+    phase_index  = 1;
+    key_position = 0;
+    phase_cycles = 0;
+    keys_sent    = 0;
+    keys_after   = 0;
+    apb_done     = 1'b0;
+    phase_done   = 1'b0;
+    phase_active = 1'b1;
+    foreach (placed[across, edges])
+      placed[across][edges] = 0;
+
+    wait (apb_rst_n === 1'b1);
+    repeat (4)
+      @(posedge apb_clk);
+    bypass_text = "power-up";
+    bypass_settle();
+
+    for (int across = 0; across < 2; across++) begin
+      foreach (BYPASS_WIDTHS_PS[w]) begin
+        marks = "";
+        foreach (BYPASS_PHASES_PS[p]) begin
+          clk_edges = (BYPASS_PHASES_PS[p] + BYPASS_WIDTHS_PS[w]) / clk_period_ps;
+          rise      = (BYPASS_PHASES_PS[p] + BYPASS_WIDTHS_PS[w]) % clk_period_ps;
+          if (clk_edges > 2 || rise < BYPASS_GUARD_PS || clk_period_ps - rise < BYPASS_GUARD_PS) begin
+            marks = {marks, " "};
+            continue;
+          end
+          bypass_point(BYPASS_WIDTHS_PS[w], BYPASS_PHASES_PS[p], clk_edges, across, mark);
+          marks = {marks, mark};
+          if (mark != "-")
+            placed[across][clk_edges]++;
+        end
+        place_text = across ? "across an apb_clk edge" : "inside an apb_clk period";
+        $display("lir_tb: %s width %4d ps  %s", flag_label(place_text), BYPASS_WIDTHS_PS[w], marks);
+      end
+    end
+    bypass_text = $sformatf("after pulse %0d", bypass_pulses);
+    bypass_settle();
+    phase_active = 1'b0;
+
+    for (int across = 0; across < 2; across++) begin
+      place_text = across ? "across an apb_clk edge" : "inside an apb_clk period";
+      $display("lir_tb: %0d pulses %s with no, one and two clk edges: %s, %s, %s",
+               placed[across][0] + placed[across][1] + placed[across][2], place_text,
+               bypass_label(placed[across][0]), bypass_label(placed[across][1]), bypass_label(placed[across][2]));
+      for (int edges = 0; edges < 3; edges++)
+        if (placed[across][edges] == 0)
+          fail($sformatf("no pulse %s holds %0d clk edges", place_text, edges));
+    end
+  endtask
+
+  // ============================================================================
   // Case file
   // ============================================================================
 
@@ -898,25 +1633,41 @@
     apb_pulse_width_ps       = 0;
     last_cmd_start_ps        = 0;
     last_cmd_done_ps         = 0;
+    bypass_cycle             = 0;
+    bypass_fell              = 1'b0;
+    bypass_low               = 1'b0;
+    bypass_first_edge        = 1'b0;
+    bypass_edges             = 0;
+    bypass_first_due         = 1'b0;
+    bypass_stuck             = 1'b0;
+    bypass_pulses            = 0;
+    bypass_rise_ps           = 0;
+    bypass_text              = "power-up";
     void'($urandom(seed + 17));
 
     #1ps;
-    file = $fopen(case_file, "r");
-    if (file == 0) begin
-      $display("ERROR: %s: cannot open %s", test_name, case_file);
-      $display("BENCH FAIL");
-      $finish;
+    if (test_name == "reset_flag" || bypass_test)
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
     // through the synchronizers, and 0 well before either reset is released.
+    // +test=reset_test_mode keeps it at 1 throughout.
     fork
       begin
         #10ns;
-        test_mode = 1'b0;
+        if (!bypass_test)
+          test_mode = 1'b0;
         #10ns;
         settle_off_edges();
         rst_n = 1'b1;
@@ -926,24 +1677,30 @@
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
+    else if (bypass_test)
+      bypass_run();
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
@@ -951,6 +1708,8 @@
     if (in_flight.size() > 0)
       fail($sformatf("%0d lookups still without a result at the end", in_flight.size()));
 
+    foreach (bypass_counts[check])
+      $display("lir_tb: failed check, %0d pulses: %s", bypass_counts[check], check);
     $display("lir_tb: %0d phases, %0d lookups checked, %0d errors", phase_index, lookups_checked, errors);
     if (lookups_checked > 0)
       $display("FIGURE latency_cycles %0d", max_latency);
