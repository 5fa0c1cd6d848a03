diff -ruN a/tb/lir_tb.sv b/tb/lir_tb.sv
--- a/tb/lir_tb.sv
+++ b/tb/lir_tb.sv
@@ -200,6 +200,7 @@
   longint  apb_release_ps;
   longint  apb_fall_ps;
   longint  apb_edge_ps;
+  longint  release_edges;
 
   always @(negedge rst_n) begin
     if (trace_apb)
@@ -207,6 +208,7 @@
     core_pulse_seen       = 1'b1;
     core_fall_ps          = now_ps();
     core_edges_since_fall = 0;
+    release_edges         = 0;
     core_reset_count++;
   end
 
@@ -290,12 +292,32 @@
   bit       stream_stopped;
   bit       outputs_armed;
 
+  // Slot schedule of a phase, counted from the rise of rst_n: slot n is
+  // sampled at the n-th rising edge of clk after it. From slot_first on,
+  // each period starts with slot_idle idle slots; the line with the latest
+  // first slot reached applies, and a slot before every line is idle.
+  int       slot_first[$];
+  int       slot_period[$];
+  int       slot_idle[$];
+
+  function automatic bit slot_lookup(longint slot);
+    int chosen;
+    chosen = -1;
+    foreach (slot_first[n])
+      if (slot_first[n] <= slot && (chosen < 0 || slot_first[n] >= slot_first[chosen]))
+        chosen = n;
+    if (chosen < 0)
+      return 1'b0;
+    return (slot - slot_first[chosen]) % slot_period[chosen] >= slot_idle[chosen];
+  endfunction
+
   function automatic bit slot_wanted();
     case (pattern)
       "full":  return frame_slot != 9;
       "rand":  return ($urandom_range(99) < pattern_arg);
       "every": return (cycle % pattern_arg) == 0;
       "solid": return phase_cycles < pattern_arg || frame_slot != 9;
+      "slots": return rst_n === 1'b1 && slot_lookup(release_edges + 1);
       default: return 1'b0;
     endcase
   endfunction
@@ -419,6 +441,8 @@
     bit      in_reset;
 
     cycle++;
+    if (rst_n === 1'b1)
+      release_edges++;
     if (core_edges_since_fall < 1000)
       core_edges_since_fall++;
     in_reset = (rst_n !== 1'b1) || core_pulse_seen;
@@ -471,8 +495,8 @@
     drove_valid = 1'b0;
     if (phase_active) begin
       phase_cycles++;
-      // A solid stream breaks the one-idle-slot rule on purpose, to hold back a token
-      if (keys.size() > 0 && (run_length < 9 || pattern == "solid" && phase_cycles <= pattern_arg)
+      // A solid stream or a slot schedule may break the one-idle-slot rule on purpose
+      if (keys.size() > 0 && (run_length < 9 || pattern == "solid" && phase_cycles <= pattern_arg || pattern == "slots")
           && slot_wanted()) begin
         drove_key   = keys[key_position];
         key_position = (key_position + 1) % keys.size();
@@ -707,6 +731,76 @@
     end
   endtask
 
+  task automatic status_ready(output bit ready, output bit ok, output longint first_edge, output longint last_edge);
+    logic [31:0] read_data;
+    bit          slverr;
+    bit          completed;
+    first_edge = release_edges;
+    apb_transfer(1'b0, ADDR_STATUS, 32'h0, read_data, slverr, completed);
+    last_edge = release_edges;
+    ok    = completed && !slverr && !$isunknown(read_data[1]);
+    ready = read_data[1];
+  endtask
+
+  // READY rises at edge ready_edge after rst_n rises: a STATUS read from
+  // lead edges before it finds 0, and one after it finds 1. The ports show
+  // the rise only to the idle slot that the last clear token took, so the
+  // schedule must hold one idle slot alone between the two reads, two edges
+  // before ready_edge. The two registers from ROOT to READY are seen only
+  // through the crossing, whose latency the interface leaves free.
+  task automatic ready_check(int ready_edge, int lead);
+    bit     ready;
+    bit     ok;
+    longint low_first;
+    longint low_last;
+    longint high_first;
+    longint high_last;
+    int     idle_count;
+    int     lone;
+    wait (rst_n === 1'b1 && release_edges >= ready_edge - lead);
+    @(posedge apb_clk);
+    status_ready(ready, ok, low_first, low_last);
+    if (!ok || low_last >= ready_edge) begin
+      fail($sformatf("ready %0d: STATUS read from edge %0d to %0d does not end before the edge", ready_edge,
+                     low_first, low_last));
+      return;
+    end
+    if (ready)
+      fail($sformatf("READY is 1 at a STATUS read from edge %0d to %0d after rst_n rose, due at edge %0d",
+                     low_first, low_last, ready_edge));
+    wait (release_edges >= ready_edge + 1);
+    @(posedge apb_clk);
+    status_ready(ready, ok, high_first, high_last);
+    if (!ok) begin
+      fail($sformatf("ready %0d: STATUS read from edge %0d failed", ready_edge, high_first));
+      return;
+    end
+    if (!ready) begin
+      fail($sformatf("READY is 0 at a STATUS read from edge %0d to %0d after rst_n rose, due at edge %0d",
+                     high_first, high_last, ready_edge));
+      while (!ready && ok && release_edges < ready_edge + 8000) begin
+        low_first = high_first;
+        status_ready(ready, ok, high_first, high_last);
+      end
+      $display("lir_tb: READY rose between edges %0d and %0d after rst_n rose, due at edge %0d", low_first,
+               high_last, ready_edge);
+      return;
+    end
+    idle_count = 0;
+    lone = -1;
+    for (longint slot = low_first - 2; slot <= high_last - 2; slot++)
+      if (!slot_lookup(slot)) begin
+        idle_count++;
+        lone = int'(slot);
+      end
+    if (idle_count != 1 || lone != ready_edge - 2)
+      fail($sformatf("ready %0d: the reads from edge %0d to %0d leave %0d idle slots, not slot %0d alone",
+                     ready_edge, low_first, high_last, idle_count, ready_edge - 2));
+    else
+      $display("lir_tb: READY 0 from edge %0d to %0d, 1 from edge %0d to %0d: last clear token in slot %0d, READY at edge %0d",
+               low_first, low_last, high_first, high_last, lone, ready_edge);
+  endtask
+
   task automatic apb_thread(string operations[$]);
     string       word;
     int          address;
@@ -743,6 +837,16 @@
         end
         "sweep":
           sweep_wait();
+        "ready": begin
+          void'($sscanf(operations[n], "ready %d %d", count, width));
+          ready_check(count, width);
+        end
+        "at": begin
+          void'($sscanf(operations[n], "at %d", count));
+          start_pulses();
+          wait (rst_n === 1'b1 && release_edges >= count);
+          @(posedge apb_clk);
+        end
         "core_pulse": begin
           void'($sscanf(operations[n], "core_pulse %d %d", count, width));
           core_pulse_pending  = 1'b1;
@@ -814,11 +918,23 @@
     int     key_value;
     int     old_value;
     int     new_value;
+    int     first_slot;
+    int     period;
+    int     idle_count;
 
     keys.delete();
+    slot_first.delete();
+    slot_period.delete();
+    slot_idle.delete();
     void'($sscanf(line, "phase %s %d %d %d", pattern, pattern_arg, after_target, phase_flags));
     while (next_line() && word != "end") begin
-      if (word == "key") begin
+      if (word == "slots") begin
+        void'($sscanf(line, "slots %d %d %d", first_slot, period, idle_count));
+        slot_first.push_back(first_slot);
+        slot_period.push_back(period);
+        slot_idle.push_back(idle_count);
+      end
+      else if (word == "key") begin
         void'($sscanf(line, "key %h %h %h", key_value, old_value, new_value));
         entry.key        = key_value;
         entry.old_result = 28'(old_value);
@@ -880,6 +996,7 @@
     apb_release_ps           = 0;
     apb_fall_ps              = 0;
     apb_edge_ps              = 0;
+    release_edges            = 0;
     pattern                  = "none";
     pattern_arg              = 0;
     after_target             = 0;
