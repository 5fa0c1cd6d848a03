--- a/model/lir_model.py
+++ b/model/lir_model.py
@@ -47,6 +47,9 @@
 ADDR_RDATA = 0x040
 ID_VALUE = 0x4C495201
 
+DEFAULT_VALID = 1 << 11
+DEFAULT_RANGE_FIRST = 1 << 12
+
 STATUS_BUSY = 1
 STATUS_READY = 2
 STATUS_CORE_RESET = 4
@@ -205,8 +208,9 @@
     return Command(OP_RECORD, 0, 0, index, record)
 
 
-def default_write(port, valid, subif):
-    return Command(OP_DEFAULT, 0, 0, port, (int(bool(valid)) << 11) | (subif & 0x7FF))
+def default_write(port, valid, subif, range_first=False):
+    data = (int(bool(range_first)) << 12) | (int(bool(valid)) << 11) | (subif & 0x7FF)
+    return Command(OP_DEFAULT, 0, 0, port, data)
 
 
 def root_commit(port, valid, node):
@@ -283,7 +287,7 @@
         elif cmd.op == OP_RECORD:
             self.records[cmd.index] = cmd.data & ((1 << 39) - 1)
         elif cmd.op == OP_DEFAULT:
-            self.defaults[cmd.index] = cmd.data & 0xFFF
+            self.defaults[cmd.index] = cmd.data & 0x1FFF
         elif cmd.op == OP_ROOT:
             self.roots[cmd.index] = cmd.data & 0x1FF
 
@@ -354,14 +358,18 @@
     def lookup(self, desc, exact_enabled=True):
         """Result bits 27:0 (kind, subinterface, record). Context is unchanged."""
         port, outer, inner, _ = split_descriptor(desc)
-        exact = self.exact_search(port, outer, inner) if exact_enabled else None
-        if exact is not None:
-            return make_result(KIND_EXACT, exact, self.record_bits(exact))
-        ranged = self.range_search(port, outer, inner)
-        if ranged is not None:
-            return make_result(KIND_RANGE, ranged, self.record_bits(ranged))
         default = self.defaults[port]
-        if default & 0x800:
+        order = (KIND_EXACT, KIND_RANGE)
+        if default & DEFAULT_RANGE_FIRST:
+            order = (KIND_RANGE, KIND_EXACT)
+        for kind in order:
+            if kind == KIND_EXACT:
+                subif = self.exact_search(port, outer, inner) if exact_enabled else None
+            else:
+                subif = self.range_search(port, outer, inner)
+            if subif is not None:
+                return make_result(kind, subif, self.record_bits(subif))
+        if default & DEFAULT_VALID:
             subif = default & 0x7FF
             return make_result(KIND_DEFAULT, subif, self.record_bits(subif))
         return 0
@@ -633,6 +641,49 @@
 # Self-check
 # ------------------------------------------------------------------------------
 
+def check_range_first():
+    """Kinds on a port with overlapping exact and range entries, for both options."""
+    port = 3
+    tables = Tables()
+    outers = [OuterRange(100, 199, 1, [InnerRange(0, VID_MAX, 1, 300)])]
+    compiled = compile_port(outers, NodeAllocator())
+    for command in compiled.writes:
+        tables.apply(command)
+    tables.apply(root_commit(port, True, compiled.root))
+    for outer, subif in ((150, 400), (50, 401)):
+        key = exact_key(port, outer, 20)
+        tables.apply(exact_write(0, exact_hash(key, 0), exact_entry(True, key, subif)))
+    for subif in (300, 400, 401, 500):
+        tables.apply(record_write(subif, subif))
+
+    # (outer, inner): kind with option 0, kind with option 1
+    expected = {
+        (150, 20): (KIND_EXACT, KIND_RANGE),
+        (150, 30): (KIND_RANGE, KIND_RANGE),
+        (50, 20): (KIND_EXACT, KIND_EXACT),
+        (50, 30): (KIND_DEFAULT, KIND_DEFAULT),
+    }
+    failures = 0
+    for option in (0, 1):
+        tables.apply(default_write(port, True, 500, range_first=option))
+        if tables.read(read_command(SPACE_DEFAULT, port)) != (option << 12) | DEFAULT_VALID | 500:
+            print("FAIL: default read back wrong with option %d" % option)
+            failures += 1
+        for (outer, inner), kinds in sorted(expected.items()):
+            kind = tables.lookup(make_descriptor(port, outer, inner)) >> 26
+            if kind != kinds[option]:
+                print("FAIL: option %d key (%d, %d) gives kind %d" % (option, outer, inner, kind))
+                failures += 1
+
+    # A core reset leaves every port exact first
+    tables.core_reset()
+    if tables.read(read_command(SPACE_DEFAULT, port)) != 0:
+        print("FAIL: option survives a core reset")
+        failures += 1
+    print("range-first option: %d of %d lookups and reads wrong" % (failures, 2 * len(expected) + 3))
+    return failures
+
+
 def self_check(seed, ports, verbose):
     rng = random.Random(seed)
     failures = 0
@@ -656,6 +707,9 @@
             print("FAIL: the %s compile did not behave as expected" % label)
             failures += 1
 
+    # Range-first option of one port
+    failures += check_range_first()
+
     # Random range lists
     for port in range(ports):
         tables = Tables()
