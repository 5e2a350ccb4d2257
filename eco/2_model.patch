--- a/model/sheema_model.py
+++ b/model/sheema_model.py
@@ -262,7 +262,8 @@
         if self.root.count == 0:
             return (1, 0, 0, 0)
         _, _, entry = self._descend(key, "lookup")
-        if entry.base <= key <= entry.limit:
+        # a guard range (no permission bit set) faults like a key that no range covers
+        if entry.base <= key <= entry.limit and entry.perm:
             return (0, entry.node, translate(entry, key, offset), entry.perm)
         return (1, 0, 0, 0)
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -38,7 +38,7 @@
     def lookup(self, address):
         key = address >> 16
         for entry in self.ranges.values():
-            if entry.base <= key <= entry.limit:
+            if entry.base <= key <= entry.limit and entry.perm != 0:
                 return (0, entry.node, translate(entry, key, address & 0xFFFF), entry.perm)
         return FAULT
 
@@ -195,6 +195,95 @@
     assert table.accesses[2].row == freed[0]
 
 
+def test_guard_ranges_fault_first_last_and_between():
+    table = Table()
+    guards = [
+        Entry(0x1000, 0x10FF, 0x5555, 0x0F1, 0x0),
+        Entry(0x1200, 0x12FF, 0xFFFFFFFF, 0xFFF, 0x0),
+        Entry(0x1400, 0x14FF, 0x7000, 0x023, 0x0),
+    ]
+    hits = [Entry(0x1100, 0x11FF, 0x5000, 0x021, 0x3), Entry(0x1300, 0x13FF, 0x6000, 0x022, 0x8)]
+    for entry in guards + hits:
+        assert table.insert(entry) == DONE
+    assert table.entries == 5
+    for guard in guards:
+        for key in (guard.base, guard.base + 0x80, guard.limit):
+            assert table.lookup(key << 16 | 0xFFFF) == FAULT
+    assert table.lookup(0x0FFF << 16) == FAULT
+    assert table.lookup(0x1500 << 16) == FAULT
+    assert table.lookup(0x1100 << 16 | 0x12) == (0, 0x021, 0x5000 << 16 | 0x12, 0x3)
+    assert table.lookup(0x11FF << 16 | 0x34) == (0, 0x021, 0x50FF << 16 | 0x34, 0x3)
+    assert table.lookup(0x1300 << 16 | 0x56) == (0, 0x022, 0x6000 << 16 | 0x56, 0x8)
+    assert table.lookup(0x13FF << 16 | 0x78) == (0, 0x022, 0x60FF << 16 | 0x78, 0x8)
+
+
+def test_guard_ranges_update_as_any_other():
+    table = Table()
+    table.insert(Entry(0x2000, 0x20FF, 0x9000, 0x011, 0x0))
+    table.insert(Entry(0x2200, 0x22FF, 0xA000, 0x012, 0x5))
+    assert table.insert(Entry(0x2000, 0x2000, 0x0, 0x0, 0x1)) == OVERLAP
+    assert table.insert(Entry(0x1F00, 0x2000, 0x0, 0x0, 0x1)) == OVERLAP
+    assert table.insert(Entry(0x20FF, 0x21FF, 0x0, 0x0, 0x1)) == OVERLAP
+    assert table.insert(Entry(0x2100, 0x21FF, 0xB000, 0x013, 0x0)) == DONE
+    assert table.entries == 3
+
+    assert table.modify(Entry(0x2000, 0x0, 0x1234, 0x0AB, 0x4)) == DONE
+    assert table.lookup(0x20FF << 16 | 0x9) == (0, 0x0AB, 0x1333 << 16 | 0x9, 0x4)
+    assert table.lookup(0x2100 << 16) == FAULT
+    assert table.modify(Entry(0x2200, 0x0, 0x4321, 0x0CD, 0x0)) == DONE
+    assert table.lookup(0x2200 << 16) == FAULT
+    assert table.modify(Entry(0x2200, 0x0, 0x4321, 0x0CD, 0x2)) == DONE
+    assert table.lookup(0x22FF << 16) == (0, 0x0CD, 0x4420 << 16, 0x2)
+
+    assert table.delete(0x2100) == DONE
+    assert table.entries == 2
+    assert table.lookup(0x2100 << 16) == FAULT
+    assert table.insert(Entry(0x2100, 0x21FF, 0xC000, 0x014, 0x1)) == DONE
+    assert table.lookup(0x2180 << 16) == (0, 0x014, 0xC080 << 16, 0x1)
+    assert table.modify(Entry(0x2101, 0x0, 0x0, 0x0, 0x0)) == NOT_FOUND
+
+
+def test_guard_ranges_through_splits_and_merges():
+    rng = random.Random(5)
+    table = Table()
+    reference = Reference()
+    order = sorted(range(240), key=lambda index: (index * 97) % 240)
+    for index in order:
+        perm = 0x0 if index % 4 == 0 else rng.randrange(1, 16)
+        entry = Entry(0x100 * index, 0x100 * index + 0x3F, rng.getrandbits(32), rng.getrandbits(12), perm)
+        assert table.insert(entry) == DONE
+        reference.ranges[entry.base] = entry
+    for phase in range(2):
+        for key in probe_keys(table, rng, 400):
+            assert table.lookup(key << 16) == reference.lookup(key << 16)
+        for index in range(phase, 240, 3):
+            base = 0x100 * index
+            if base in reference.ranges:
+                assert table.delete(base) == DONE
+                del reference.ranges[base]
+    assert table.entries == len(reference.ranges)
+    assert sum(entry.perm == 0 for entry in table.ranges()) > 0
+
+
+def test_guard_modify_answers_old_hit_or_fault():
+    table = Table()
+    for index in range(40):
+        table.insert(Entry(0x100 * index, 0x100 * index + 0xFF, 0x10000 * index, index + 1, 0x6))
+    keys = [0x1400, 0x1480, 0x14FF]
+    for perm in (0x0, 0x9):
+        before = table.clone()
+        old = [before.lookup(key << 16 | 0xAB) for key in keys]
+        assert table.modify(Entry(0x1400, 0x0, 0xABCD, 0x3FE, perm)) == DONE
+        new = [table.lookup(key << 16 | 0xAB) for key in keys]
+        assert (FAULT in new) == (perm == 0) and (FAULT in old) == (perm != 0)
+        replay = before.clone()
+        for access in table.accesses:
+            replay.apply(access)
+            for key, allowed in zip(keys, zip(old, new)):
+                assert replay.lookup(key << 16 | 0xAB) in allowed
+    assert table.lookup(0x1480 << 16 | 0xAB) == (0, 0x3FE, (0xABCD + 0x80) << 16 | 0xAB, 0x9)
+
+
 def test_r2_keys_below_bases_fault():
     table = Table()
     table.insert(Entry(0x1000, 0x1FFF, 0x7000, 0x12, 0x3))
