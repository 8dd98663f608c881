diff --git a/model/btq_model.py b/model/btq_model.py
index 78c113a..550579e 100644
--- a/model/btq_model.py
+++ b/model/btq_model.py
@@ -11,6 +11,7 @@ CTRL_RESET = 0x7
 AGING_PERIOD_RESET = 65536
 AGING_PERIOD_FLOOR = 4096
 ID_VALUE = 0x0BD70000
+TABLE_CTRL_REVISION = 1
 
 CSR_CTRL = 0x000
 CSR_AGING_PERIOD = 0x004
@@ -25,6 +26,7 @@ CSR_RDR_IGNORED = 0x024
 CSR_RET_SKIPPED = 0x028
 CSR_RET_STRAY = 0x02C
 CSR_DROPPED_BLOCKS = 0x030
+CSR_TABLE_CTRL = 0x040
 
 COUNTER_NAMES = {
     CSR_TRAINED: "trained",
@@ -119,6 +121,7 @@ class BtqModel:
         self.base = [0] * BASE_ROWS
         self.lfsr = LFSR_RESET
         self.ctrl = CTRL_RESET
+        self.alloc_off = 0
         self.aging_period = AGING_PERIOD_RESET
         self.age_count = 0
         self.counters = {name: 0 for name in COUNTER_NAMES.values()}
@@ -258,6 +261,9 @@ class BtqModel:
         return write_id, response
 
     # Training
+    def alloc_barred(self, t):
+        return (self.alloc_off >> (t - 1)) & 1
+
     def lfsr_step(self):
         self.lfsr = lfsr_next(self.lfsr)
         return self.lfsr
@@ -291,7 +297,8 @@ class BtqModel:
             s = (mispredicted & -mispredicted).bit_length() - 1
             g = s // 4
             prov = group_fields(block.group, g)[0]
-            candidates = [t for t in range(prov + 1, self.num_tables + 1) if block.uzero_bit(t, g)]
+            candidates = [t for t in range(prov + 1, self.num_tables + 1)
+                          if block.uzero_bit(t, g) and not self.alloc_barred(t)]
             if candidates:
                 r = self.lfsr_step() & 3
                 if r != 0 or len(candidates) == 1:
@@ -378,6 +385,8 @@ class BtqModel:
             return self.status(), 0
         if addr == CSR_ID:
             return ID_VALUE | self.num_tables, 0
+        if addr == CSR_TABLE_CTRL:
+            return TABLE_CTRL_REVISION << 28 | self.alloc_off, 0
         if addr in COUNTER_NAMES:
             return self.counters[COUNTER_NAMES[addr]], 0
         return 0, 1
@@ -389,4 +398,7 @@ class BtqModel:
         if addr == CSR_AGING_PERIOD:
             self.aging_period = max(data & 0x1FFFF, AGING_PERIOD_FLOOR)
             return 0
+        if addr == CSR_TABLE_CTRL:
+            self.alloc_off = data & ((1 << self.num_tables) - 1)
+            return 0
         return 1
diff --git a/model/test_btq_model.py b/model/test_btq_model.py
index e97ed15..58b7bc7 100644
--- a/model/test_btq_model.py
+++ b/model/test_btq_model.py
@@ -8,8 +8,8 @@ import pytest
 
 from btq_model import (
     BtqModel, Block, CSR_AGING_PERIOD, CSR_ALLOCS, CSR_CTRL, CSR_ID, CSR_RET_SKIPPED,
-    CSR_STATUS, CSR_SWEEPS, CSR_TRAINED, base_counter, base_index, lfsr_next, make_group,
-    make_tagged_entry, tagged_entry,
+    CSR_STATUS, CSR_SWEEPS, CSR_TABLE_CTRL, CSR_TRAINED, base_counter, base_index, lfsr_next,
+    make_group, make_tagged_entry, tagged_entry,
 )
 
 TABLES = 7
@@ -316,6 +316,111 @@ def test_train_disabled_drops_blocks():
     assert model.age_count == 0
 
 
+# Allocation bar
+def test_table_ctrl_fields():
+    model = BtqModel(TABLES)
+    assert model.csr_read(CSR_TABLE_CTRL) == (0x10000000, 0)
+    assert model.csr_write(CSR_TABLE_CTRL, 0xFFFFFFFF) == 0
+    assert model.csr_read(CSR_TABLE_CTRL) == (0x1000007F, 0)
+    assert model.csr_write(CSR_TABLE_CTRL, 0x20000055) == 0
+    assert model.csr_read(CSR_TABLE_CTRL) == (0x10000055, 0)
+    assert model.csr_read(CSR_CTRL) == (7, 0)
+    assert model.csr_read(CSR_ID) == (0x0BD70000 | TABLES, 0)
+    five = BtqModel(5)
+    five.csr_write(CSR_TABLE_CTRL, 0x7F)
+    assert five.csr_read(CSR_TABLE_CTRL) == (0x1000001F, 0)
+
+
+@pytest.mark.parametrize("addr", [0x03C, 0x044])
+def test_offsets_beside_table_ctrl_are_unmapped(addr):
+    model = BtqModel(TABLES)
+    assert model.csr_read(addr) == (0, 1)
+    assert model.csr_write(addr, 0x7F) == 1
+    assert model.csr_read(CSR_TABLE_CTRL) == (0x10000000, 0)
+
+
+@pytest.mark.parametrize("barred, first, second", [(4, 5, 6), (5, 4, 6), (6, 4, 5)])
+def test_barred_candidate_leaves_the_choice_to_the_rest(barred, first, second):
+    model = BtqModel(TABLES)
+    model.csr_write(CSR_TABLE_CTRL, 1 << (barred - 1))
+    lfsr = 0xACE1
+    for _ in range(12):
+        lfsr = lfsr_next(lfsr)
+        entry_id = model.write(allocation_block(prov=2, uzero=uzero_for([4, 5, 6], 2)))
+        model.retire(entry_id, 9, 1, 1, 1, 1)
+        assert model.last_alloc_table == (first if lfsr & 3 else second)
+        assert model.lfsr == lfsr
+    assert model.tagged_rows[barred][0x10 + barred] == 0
+    assert model.counters["allocs"] == 12
+
+
+def test_single_candidate_left_is_always_chosen():
+    model = BtqModel(TABLES)
+    model.csr_write(CSR_TABLE_CTRL, 1 << 5)
+    for _ in range(8):
+        entry_id = model.write(allocation_block(prov=5, uzero=uzero_for([6, 7], 2)))
+        model.retire(entry_id, 9, 1, 1, 1, 1)
+        assert model.last_alloc_table == 7
+    assert model.lfsr != 0xACE1
+
+
+def test_no_candidate_left_makes_no_attempt():
+    model = BtqModel(TABLES)
+    model.csr_write(CSR_TABLE_CTRL, 0x78)
+    seed_entry(model, 5, 0x15, 2, 0x3, 0, 1)
+    before = [list(table) for table in model.tagged_rows]
+    entry_id = model.write(allocation_block(prov=3, uzero=uzero_for([4, 5, 6, 7], 2)))
+    model.retire(entry_id, 9, 1, 1, 1, 1)
+    assert model.lfsr == 0xACE1 and model.last_alloc_table == 0
+    assert model.counters["allocs"] == 0 and model.counters["alloc_drop"] == 0
+    assert model.tagged_rows == before
+    model.csr_write(CSR_TABLE_CTRL, 0)
+    entry_id = model.write(allocation_block(prov=3, uzero=uzero_for([4, 5, 6, 7], 2)))
+    model.retire(entry_id, 9, 1, 1, 1, 1)
+    assert model.lfsr == lfsr_next(0xACE1) and model.last_alloc_table == 4
+
+
+def test_barred_attempt_is_not_dropped():
+    model = BtqModel(TABLES)
+    seed_entry(model, 4, 0x14, 2, 0x3, 0, 1)
+    entry_id = model.write(allocation_block(prov=3, uzero=uzero_for([4, 6], 2)))
+    model.retire(entry_id, 9, 1, 1, 1, 1)
+    assert model.counters["alloc_drop"] == 1 and model.last_alloc_table == 4
+    model.csr_write(CSR_TABLE_CTRL, 1 << 3)
+    entry_id = model.write(allocation_block(prov=3, uzero=uzero_for([4, 6], 2)))
+    model.retire(entry_id, 9, 1, 1, 1, 1)
+    assert model.counters["alloc_drop"] == 1 and model.counters["allocs"] == 1
+    assert tagged_entry(model.tagged_rows[6][0x16], 2) == (0x46, 0, 0)
+
+
+def test_barred_table_is_still_updated_and_aged():
+    model = BtqModel(TABLES)
+    model.csr_write(CSR_AGING_PERIOD, 4096)
+    model.csr_write(CSR_TABLE_CTRL, 1 << 2)
+    idx = [0, 0, 0, 0x123, 0, 0, 0]
+    tag = [0, 0, 0, 0x3AB, 0, 0, 0]
+    seed_entry(model, 3, 0x123, 1, 0x3AB, 0, 1)
+    fields = [(0, 0, 0, 0), (3, 0, 0, 0), (0, 0, 0, 0), (0, 0, 0, 0)]
+    entry_id = model.write(block(fields=fields, idx=idx, tag=tag))
+    model.retire(entry_id, 5, 1, 1, 0, 1)
+    assert tagged_entry(model.tagged_rows[3][0x123], 1) == (0x3AB, 1, 2)
+    for _ in range(4095):
+        close(model, model.write(block()))
+    assert model.counters["sweeps"] == 1
+    assert tagged_entry(model.tagged_rows[3][0x123], 1) == (0x3AB, 1, 1)
+
+
+def test_core_reset_clears_the_bar():
+    model = BtqModel(TABLES)
+    model.csr_write(CSR_TABLE_CTRL, 0x7F)
+    model.reset()
+    assert model.csr_read(CSR_TABLE_CTRL) == (0x10000000, 0)
+    entry_id = model.write(allocation_block(prov=0, uzero=uzero_for([1, 2], 2)))
+    model.retire(entry_id, 9, 1, 1, 1, 1)
+    assert model.last_alloc_table == 1
+    assert tagged_entry(model.tagged_rows[1][0x11], 2) == (0x41, 0, 0)
+
+
 # Aging
 def test_aging_period_floor_and_width():
     model = BtqModel(TABLES)
@@ -426,11 +531,16 @@ def random_trace(seed, operations):
             expected.append(f"T {model.head} {model.tail} {model.lfsr}")
         elif choice < 0.985:
             addr = rng.choice([0x0, 0x0, 0x4, 0x8, 0x10, 0x40])
-            data = rng.choice([7] * 8 + [3, 5, 6]) if addr == 0 else rng.choice([4096, 0, 5000])
+            if addr == CSR_CTRL:
+                data = rng.choice([7] * 8 + [3, 5, 6])
+            elif addr == CSR_TABLE_CTRL:
+                data = rng.choice([0, 0, rng.getrandbits(32)])
+            else:
+                data = rng.choice([4096, 0, 5000])
             trace.append(f"C {addr:x} {data:x}")
             expected.append(f"C {model.csr_write(addr, data)}")
         elif choice < 0.99995:
-            addr = rng.choice(range(0, 0x38, 4))
+            addr = rng.choice(range(0, 0x48, 4))
             data, failed = model.csr_read(addr)
             trace.append(f"Q {addr:x}")
             expected.append(f"Q {failed} {data}")
@@ -453,6 +563,7 @@ def test_scoreboard_follows_model(tmp_path):
     trace, expected, model = random_trace(7, 60000)
     assert model.counters["sweeps"] >= 1 and model.counters["allocs"] > 100
     assert model.counters["ret_skipped"] > 0 and model.counters["rdr_ignored"] > 0
+    assert any(line.startswith("C 40 ") and int(line.split()[2], 16) & 0x7F for line in trace)
     (tmp_path / "trace.txt").write_text("\n".join(trace) + "\n")
     tb = Path(__file__).resolve().parent.parent / "tb"
     build = subprocess.run([verilator, "--binary", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "2",
