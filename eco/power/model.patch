diff -u a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -958,6 +958,67 @@
 
 
 # ------------------------------------------------------------------------------
+# workload_option: peak stream
+# ------------------------------------------------------------------------------
+
+PEAK_KEYS = 240
+PEAK_LOOKUPS = 9000
+
+
+def levels_read(tables, word):
+    """Node levels that a key's lookup reads, as the hardware enables them."""
+    port, outer, inner, _ = m.split_descriptor(key_descriptor(word))
+    root = tables.roots[port]
+    start = root & 0xFF if root & 0x100 else 0
+    index = start
+    key = outer
+    count = 0
+    for level in range(m.LEVELS):
+        if level == m.LEVELS // 2:
+            winner = tables.walk(0, start, outer)
+            index = winner[3] & 0xFF if winner else 0
+            key = inner
+        if index == 0:
+            break
+        count += 1
+        node = tables.node(level, index)
+        index = node.left if key < node.split else node.right
+    return count
+
+
+def peak_stream(script):
+    """Full trees on a port that has none, then its keys alone at nine slots in ten."""
+    rng = script.rng
+    port = min(set(range(m.PORTS)) - set(script.ports))
+    pool = rng.sample(range(1, m.RECORDS), 16)
+    commands = script.records_for(pool)
+    budget = [2 ** (level % 4) for level in range(m.LEVELS)]
+    inner = grow_tree(script, 4, True, budget, lambda: rng.choice(pool), commands)
+    outer = grow_tree(script, 0, True, budget, lambda: inner, commands)
+    if any(budget):
+        raise m.CapacityError("peak trees are not full: %r" % budget)
+    commands.append(m.root_commit(port, True, outer))
+    keys = [key_word(port, rng.randrange(4096), rng.randrange(4096), rng.random() < 0.95, rng.random() < 0.95)
+            for _ in range(PEAK_KEYS)]
+    script.stream(commands, keys[:24])
+
+    # Every outer range leads to the one inner root and every range tiles its
+    # node's bounds, so each key reads all eight levels, the exact ways and the
+    # record. The phase is the drop check's peak window and ends the run.
+    for word in keys:
+        depth = levels_read(script.tables, word)
+        if depth != m.LEVELS or script.tables.lookup(key_descriptor(word)) >> 26 != m.KIND_RANGE:
+            raise AssertionError("peak key %08x reads %d levels" % (word, depth))
+    script.note("peak stream: every key reads all eight levels at nine slots in ten")
+    script.phase(keys, [], "full", 0, PEAK_LOOKUPS)
+
+
+def build_workload_option(script):
+    build_workload(script, options=True)
+    peak_stream(script)
+
+
+# ------------------------------------------------------------------------------
 # apb
 # ------------------------------------------------------------------------------
 
@@ -1852,7 +1913,7 @@
     "apb": build_apb,
     "model": build_model,
     "option": build_option,
-    "workload_option": lambda script: build_workload(script, options=True),
+    "workload_option": build_workload_option,
 }
 
 SEEDS = {"random_1": 1, "random_2": 2}
