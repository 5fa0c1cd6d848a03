--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -306,9 +306,9 @@
     script.release(old)
 
 
-def set_default(script, port, subif, keys, pattern="full", arg=0):
+def set_default(script, port, subif, keys, pattern="full", arg=0, range_first=False):
     commands = script.records_for([subif])
-    commands.append(script.garbage(m.default_write(port, True, subif)))
+    commands.append(script.garbage(m.default_write(port, True, subif, range_first)))
     script.stream(commands, keys, pattern, arg)
 
 
@@ -896,22 +896,35 @@
 # workload
 # ------------------------------------------------------------------------------
 
-def build_workload(script):
+def split_key(word):
+    return word >> 26, (word >> 12) & 0xFFF, word & 0xFFF
+
+
+def build_workload(script, options=False):
+    """Traffic at the idle-slot limit. With options, half the ports with trees
+    take the range-first order and half the exact entries lie in their ranges."""
     rng = script.rng
     bring_up(script)
     ports = rng.sample(range(64), 12)
     for port in ports:
         fill_port(script, port, (rng.randint(4, 14), 6), 16)
+    range_first = {}
     for port in range(64):
-        if rng.random() < 0.7:
-            set_default(script, port, rng.randrange(1, 2048), random_keys(script, 8))
+        if rng.random() < 0.7 or options and port in ports:
+            range_first[port] = options and rng.random() < 0.5
+            set_default(script, port, rng.randrange(1, 2048), random_keys(script, 8),
+                        range_first=range_first[port])
+    inside = {port: [] for port in ports}
     for _ in range(48):
         exact = (rng.randrange(64), rng.randrange(4096), rng.randrange(4096))
+        if options and rng.random() < 0.5:
+            exact = split_key(script.port_keys(rng.choice(ports), 1)[0])
+            inside[exact[0]].append(key_word(*exact))
         subif = rng.randrange(1, 2048)
         commands = script.records_for([subif]) + [place_exact(script, *exact, subif)]
         script.stream(commands, [key_word(*exact)] + random_keys(script, 11))
-    for round_number in range(30):
-        choice = round_number % 3
+    for round_number in range(40 if options else 30):
+        choice = round_number % (4 if options else 3)
         keys = random_keys(script, 24)
         if choice == 0:
             port = rng.choice(ports)
@@ -923,11 +936,19 @@
             subif = rng.randrange(1, 2048)
             commands = script.records_for([subif]) + [place_exact(script, *exact, subif)]
             script.stream(commands, [key_word(*exact)] * 3 + keys)
-        else:
+        elif choice == 2:
             port = rng.randrange(64)
             subif = rng.randrange(1, 2048)
-            commands = script.records_for([subif]) + [m.default_write(port, True, subif)]
+            command = m.default_write(port, True, subif, range_first.get(port, False))
+            commands = script.records_for([subif]) + [command]
             script.stream(commands, [key_word(port, rng.randrange(4096), rng.randrange(4096))] * 3 + keys)
+        else:
+            port = rng.choice(ports)
+            range_first[port] = not range_first.get(port, False)
+            subif = script.tables.defaults[port] & 0x7FF
+            valid = bool(script.tables.defaults[port] & m.DEFAULT_VALID)
+            command = m.default_write(port, valid, subif, range_first[port])
+            script.stream([command], inside[port] * 2 + script.port_keys(port, 8) + keys)
 
 
 # ------------------------------------------------------------------------------
@@ -1375,6 +1396,229 @@
     script.lookups(keys)
 
 
+# ------------------------------------------------------------------------------
+# option
+# ------------------------------------------------------------------------------
+
+# Ports of the option run as (range first, default valid, trees)
+OPTION_PORTS = {
+    20: (False, True, True),
+    21: (True, True, True),
+    22: (False, False, True),
+    23: (True, False, True),
+    24: (True, True, False),
+    25: (False, True, False),
+}
+
+KEY_CLASSES = ("both", "exact", "range", "default", "none")
+
+
+def key_class(tables, word):
+    port, outer, inner = split_key(word)
+    exact = tables.exact_search(port, outer, inner) is not None
+    ranged = tables.range_search(port, outer, inner) is not None
+    if exact and ranged:
+        return "both"
+    if exact or ranged:
+        return "exact" if exact else "range"
+    return "default" if tables.defaults[port] & m.DEFAULT_VALID else "none"
+
+
+class OptionPort:
+    def __init__(self, range_first, valid, subif):
+        self.range_first = range_first
+        self.valid = valid
+        self.subif = subif
+        self.root = None
+        self.exact = []
+        self.keys = []
+
+    def default_write(self, port):
+        return m.default_write(port, self.valid, self.subif, self.range_first)
+
+
+def option_port(script, port, range_first, valid, trees):
+    """Trees, exact entries and a default that give a port keys of every class."""
+    rng = script.rng
+    state = OptionPort(range_first, valid, rng.randrange(1, 2048))
+    commands = []
+    if trees:
+        commands, _ = script.install_random(port, rng.randint(4, 10), 4)
+        state.root = commands[-1].data & 0xFF
+    probe = script.tables.copy()
+    for command in commands:
+        probe.apply(command)
+    hits = []
+    misses = []
+    for word in script.port_keys(port, 120):
+        if probe.range_search(*split_key(word)) is None:
+            misses.append(word)
+        else:
+            hits.append(word)
+    if trees and len(hits) < 8:
+        raise m.CapacityError("port %d: %d keys in its ranges" % (port, len(hits)))
+    subifs = [rng.randrange(1, 2048) for _ in range(8)]
+    commands += script.records_for(subifs + [state.subif])
+    for way, word in enumerate(hits[:4] + misses[:4]):
+        state.exact.append(place_exact(script, *split_key(word), subifs[way], way=way % 4))
+    commands += state.exact
+    commands.append(script.garbage(state.default_write(port)))
+    state.keys = hits[:8] + misses[:8]
+    return commands, state
+
+
+def interleave(first, second):
+    words = []
+    for n in range(max(len(first), len(second))):
+        words += first[n:n + 1] + second[n:n + 1]
+    return words
+
+
+def read_lines(space, index, value):
+    """A read command and its result as raw lines, for phases whose tables change under them."""
+    command = m.read_command(space, index)
+    return [raw("w %03x %08x 0" % (m.ADDR_CMD, command.command_word())),
+            raw("r %03x %08x ffffffff 0" % (m.ADDR_RDATA, value & 0xFFFFFFFF)),
+            raw("r %03x %08x ffffffff 0" % (m.ADDR_RDATA + 4, value >> 32))]
+
+
+def build_option(script):
+    rng = script.rng
+    bring_up(script)
+
+    # Every key class on ports of both orders
+    setup = []
+    ports = {}
+    for port, (range_first, valid, trees) in OPTION_PORTS.items():
+        commands, ports[port] = option_port(script, port, range_first, valid, trees)
+        setup += commands
+    script.phase([], [cmd(command) for command in setup], "none", 0, 0)
+    classes = {}
+    for port, state in ports.items():
+        for word in state.keys:
+            classes[word] = key_class(script.tables, word)
+    for range_first in (False, True):
+        found = {classes[word] for port, state in ports.items() if state.range_first == range_first
+                 for word in state.keys}
+        if found != set(KEY_CLASSES):
+            raise ValueError("order %d lacks key classes %r" % (range_first, set(KEY_CLASSES) - found))
+    every = [word for state in ports.values() for word in state.keys]
+    script.note("every result kind under the exact-first and range-first orders")
+    script.lookups(every)
+    script.lookups(rng.sample(every, len(every)), "rand", 60)
+
+    # Default entries of every port, with the option bit
+    script.note("default entries of every port with their option bits")
+    reads = [cmd(m.read_command(m.SPACE_DEFAULT, port)) for port in range(m.PORTS)]
+    script.phase([], reads, "none", 0, 0)
+    for write in (m.default_write(40, True, 0x7FF, False), m.default_write(41, False, 0, True)):
+        script.phase([], [cmd(write)] + reads, "none", 0, 0)
+
+    # Option changes against lookups of the same port in flight. Keys that
+    # follow the option alternate with keys that follow the default, so that
+    # a lookup taking the two from different commands shows.
+    script.note("option changes racing lookups of the same port")
+    patterns = (("full", 0), ("rand", 85), ("every", 2), ("solid", 60))
+    changes = 0
+    for port in (20, 21, 22, 23):
+        state = ports[port]
+        both = [word for word in state.keys if classes[word] == "both"]
+        plain = [word for word in state.keys if classes[word] in ("default", "none")]
+        others = [word for other in ports if other != port for word in ports[other].keys[:2]]
+        keys = interleave(both, plain) + others
+        for change in ("option", "both", "back"):
+            state.range_first = not state.range_first
+            commands = []
+            if change == "both":
+                state.valid = not state.valid
+                state.subif = rng.randrange(1, 2048)
+                commands = script.records_for([state.subif])
+            commands.append(script.garbage(state.default_write(port)))
+            pattern, arg = patterns[changes % len(patterns)]
+            script.stream(commands, keys, pattern, arg)
+            changes += 1
+
+    # APB reset alone: the options stay and lookups go on
+    every_both = [word for word in every if classes[word] == "both"]
+    script.note("apb_rst_n alone in mid-traffic keeps every option, transfer in the first cycle after")
+    steps = [raw("idle 4"), raw("apb_pulse 2000 17000"),
+             raw("r %03x 00000000 00000000 2" % m.ADDR_STATUS),
+             raw("r %03x %08x ffffffff 0" % (m.ADDR_ID, m.ID_VALUE))]
+    steps += [cmd(m.read_command(m.SPACE_DEFAULT, port)) for port in ports]
+    script.phase(every_both + every, steps, "full", 0, 40)
+
+    script.note("option change cut by apb_rst_n, then repeated")
+    port = 21
+    state = ports[port]
+    keys = interleave([word for word in state.keys if classes[word] == "both"], every_both)
+    for delay in (1000, 6000, 11000):
+        state.range_first = not state.range_first
+        command = state.default_write(port)
+        stage(script, command)
+        before = script.tables.copy()
+        steps = [cmd(command, uncertain=True, before_cmd="apb_pulse %d 6000" % delay),
+                 raw("r %03x %08x ffffffff 0" % (m.ADDR_DATA, script.staging[0]))]
+        script.phase(keys, steps, "full", 0, 24)
+        script.tables = before
+        script.phase(keys, [cmd(command)], "full", 0, 24, FLAG_LOOSE)
+
+    # Core reset alone: every option is cleared
+    script.note("rst_n alone in mid-traffic clears every option, descriptors from the first cycle after")
+    steps = [raw("idle 6"), raw("core_pulse 0 30000"), raw("idle 1"),
+             raw("r %03x 00000000 00000000 1" % m.ADDR_ID),
+             raw("core_wait"), raw(status_after_reset()), raw("sweep"),
+             raw("w %03x 00000004 0" % m.ADDR_STATUS)]
+    for port in list(ports) + [41, 63]:
+        steps += read_lines(m.SPACE_DEFAULT, port, 0)
+    script.phase(every_both + every, steps, "full", 0, 40, core_reset=True)
+
+    script.note("roots and exact entries again without defaults: every port exact first")
+    commands = [m.root_commit(port, True, state.root) for port, state in ports.items() if state.root]
+    commands += [command for state in ports.values() for command in state.exact]
+    script.stream(commands, interleave(every_both, every))
+    script.lookups(every)
+
+    script.note("defaults again with their options")
+    for port, state in ports.items():
+        script.stream([state.default_write(port)], interleave(every_both, state.keys))
+    script.lookups(every + every_both, "rand", 85)
+
+    # Both orders on every port, each with a key that hits exact and range.
+    # The ports without trees of their own share one outer and one inner node.
+    script.note("every port in turn exact first and range first")
+    inner = script.take(4)
+    outer = script.take(0)
+    subif = rng.randrange(1, 2048)
+    steps = script.records_for([subif])
+    steps.append(m.node_write(4, inner, m.Node(0, 0, 0, [m.Range(0, 4095, 0, subif)])))
+    steps.append(m.node_write(0, outer, m.Node(0, 0, 0, [m.Range(0, 4095, 0, inner)])))
+    keys = []
+    for port in range(m.PORTS):
+        state = ports.get(port)
+        if state and state.root:
+            keys.append([word for word in state.keys if classes[word] == "both"][0])
+            continue
+        keys.append(key_word(port, rng.randrange(4096), rng.randrange(4096)))
+        exact_subif = rng.randrange(1, 2048)
+        steps += script.records_for([exact_subif])
+        steps.append(m.root_commit(port, True, outer))
+        steps.append(place_exact(script, *split_key(keys[-1]), exact_subif, way=port % 4))
+    script.phase([], [cmd(command) for command in steps], "none", 0, 0)
+    lost = [hex(word) for word in keys if key_class(script.tables, word) != "both"]
+    if lost:
+        raise ValueError("keys without an exact and a range hit: %s" % lost)
+    script.lookups(keys)
+    reads = [cmd(m.read_command(m.SPACE_DEFAULT, port)) for port in range(m.PORTS)]
+    for range_first in (True, False):
+        writes = []
+        for port in range(m.PORTS):
+            entry = script.tables.defaults[port]
+            write = m.default_write(port, entry & m.DEFAULT_VALID, entry & 0x7FF, range_first)
+            writes.append(script.garbage(write))
+        script.phase([], [cmd(command) for command in writes] + reads, "none", 0, 0)
+        script.lookups(keys)
+
+
 BUILDERS = {
     "workload": build_workload,
     "random_1": build_random,
@@ -1386,6 +1630,8 @@
     "apb_reset": build_apb_reset,
     "apb": build_apb,
     "model": build_model,
+    "option": build_option,
+    "workload_option": lambda script: build_workload(script, options=True),
 }
 
 SEEDS = {"random_1": 1, "random_2": 2}
--- a/tb/lir_tb.sv
+++ b/tb/lir_tb.sv
@@ -38,6 +38,7 @@
   bit     trace_apb;
   bit     check_idle_zero;
   string  test_name;
+  string  case_folder;
   string  case_file;
 
   logic         clk;
@@ -89,6 +90,8 @@
       seed = 0;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    if (!$value$plusargs("cases=%s", case_folder))
+      case_folder = "tests/cases";
     trace_apb = $test$plusargs("trace_apb");
     check_idle_zero = $test$plusargs("idle_zero");
     clk_period_ps = int'(period_ns * 1000.0);
@@ -96,9 +99,9 @@
     apb_offset_ps = 1234 + 811 * seed;
     apb_offset_ps = apb_offset_ps % APB_PERIOD_PS;
     if (test_name == "random")
-      case_file = $sformatf("tests/cases/random_%0d.txt", seed);
+      case_file = $sformatf("%s/random_%0d.txt", case_folder, seed);
     else
-      case_file = $sformatf("tests/cases/%s.txt", test_name);
+      case_file = $sformatf("%s/%s.txt", case_folder, test_name);
   end
 
   // The clk period is a whole number of picoseconds (909), so that whole
@@ -234,6 +237,7 @@
   typedef struct packed {
     longint      sample_cycle;
     longint      sample_ps;
+    longint      idle_mark;
     int          phase;
     logic [31:0] key;
     logic [27:0] old_result;
@@ -271,6 +275,8 @@
   longint   visible_done_ps[int];
   bit       new_seen[int];
   bit       loose[int];
+  longint   old_mark[int];
+  longint   idle_slots;
 
   // figures
   int       max_latency;
@@ -329,6 +335,9 @@
       return;
     if (found === entry.new_result) begin
       new_seen[entry.phase] = 1'b1;
+      if (old_mark.exists(entry.phase) && old_mark[entry.phase] == entry.idle_mark)
+        fail($sformatf("%s sampled at cycle %0d saw the new tables, with no idle slot after a lookup on the old ones",
+                       describe_key(entry.key), entry.sample_cycle));
       if (!loose[entry.phase] && (!visible_start_ps.exists(entry.phase)
                                   || entry.sample_ps < visible_start_ps[entry.phase]))
         fail($sformatf("%s sampled at cycle %0d saw the new tables before the command's setup phase",
@@ -341,6 +350,7 @@
       if (visible_done_ps.exists(entry.phase) && entry.sample_ps > visible_done_ps[entry.phase])
         fail($sformatf("%s sampled at cycle %0d, after the command's APB write completed, saw the old tables",
                        describe_key(entry.key), entry.sample_cycle));
+      old_mark[entry.phase] = entry.idle_mark;
     end
   endfunction
 
@@ -427,6 +437,7 @@
     if (drove_valid && !in_reset) begin
       entry.sample_cycle = cycle;
       entry.sample_ps    = now_ps();
+      entry.idle_mark    = idle_slots;
       entry.phase        = phase_index;
       entry.key          = drove_key.key;
       entry.old_result   = drove_key.old_result;
@@ -438,6 +449,12 @@
       last_input_cycle = cycle;
     end
 
+    // A token takes a slot in which no lookup was sampled, so old and new
+    // results must be split by such a slot. A descriptor that may have been
+    // dropped leaves one too.
+    if (!drove_valid || in_reset || core_edges_since_release <= 3)
+      idle_slots++;
+
     // Lookups in flight are lost at a core reset
     if (in_reset)
       in_flight.delete();
@@ -885,6 +902,7 @@
     max_latency              = 0;
     lookups_checked          = 0;
     last_input_cycle         = 0;
+    idle_slots               = 0;
     outputs_seen             = 0;
     first_output_cycle       = -1;
     stream_stopped           = 1'b0;
@@ -955,7 +973,7 @@
     if (lookups_checked > 0)
       $display("FIGURE latency_cycles %0d", max_latency);
     // Steady state ends where the last frame of input has left the pipeline
-    if (test_name == "workload") begin
+    if (test_name.substr(0, 7) == "workload") begin
       while (window_cycle.size() > 0 && window_cycle[$] > last_input_cycle + LATENCY + 1) begin
         void'(window_cycle.pop_back());
         void'(window_ps.pop_back());
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -0,0 +1,12 @@
+workload         +test=workload
+random_1         +test=random +seed=1
+random_2         +test=random +seed=2
+race             +test=race
+priority         +test=priority
+capacity         +test=capacity
+core_reset       +test=core_reset +sram_fill=ones +idle_zero
+apb_reset        +test=apb_reset
+apb              +test=apb
+model            +test=model
+option           +test=option
+workload_option  +test=workload_option
