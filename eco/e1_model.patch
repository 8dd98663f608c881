diff -ruN a/model/btq_model.py b/model/btq_model.py
--- a/model/btq_model.py
+++ b/model/btq_model.py
@@ -11,7 +11,7 @@
 AGING_PERIOD_RESET = 65536
 AGING_PERIOD_FLOOR = 4096
 ID_VALUE = 0x0BD70000
-TABLE_CTRL_REVISION = 1
+TABLE_CTRL_REVISION = 2
 
 CSR_CTRL = 0x000
 CSR_AGING_PERIOD = 0x004
@@ -27,6 +27,7 @@
 CSR_RET_STRAY = 0x02C
 CSR_DROPPED_BLOCKS = 0x030
 CSR_TABLE_CTRL = 0x040
+CSR_AGE_CMD = 0x044
 
 COUNTER_NAMES = {
     CSR_TRAINED: "trained",
@@ -122,12 +123,16 @@
         self.lfsr = LFSR_RESET
         self.ctrl = CTRL_RESET
         self.alloc_off = 0
+        self.age_now = 0
         self.aging_period = AGING_PERIOD_RESET
         self.age_count = 0
         self.counters = {name: 0 for name in COUNTER_NAMES.values()}
         self.last_alloc_table = 0
         self.cleared()
 
+    def apb_reset(self):
+        """An APB reset alone keeps every register, since all of them are in the core domain."""
+
     def cleared(self):
         """Hook: every table row is zero again."""
 
@@ -312,9 +317,10 @@
         for t in sorted(requests):
             self.apply_tagged(t, block.idx[t], block.tag[t], requests[t])
         self.age_count += 1
-        if self.ctrl & 4 and self.age_count >= self.aging_period:
+        if (self.ctrl & 4 and self.age_count >= self.aging_period) or self.age_now:
             self.sweep()
             self.age_count = 0
+            self.age_now = 0
 
     def apply_base(self, pc, moves):
         bank, row, half = base_index(pc)
@@ -387,6 +393,8 @@
             return ID_VALUE | self.num_tables, 0
         if addr == CSR_TABLE_CTRL:
             return TABLE_CTRL_REVISION << 28 | self.alloc_off, 0
+        if addr == CSR_AGE_CMD:
+            return self.age_now, 0
         if addr in COUNTER_NAMES:
             return self.counters[COUNTER_NAMES[addr]], 0
         return 0, 1
@@ -401,4 +409,7 @@
         if addr == CSR_TABLE_CTRL:
             self.alloc_off = data & ((1 << self.num_tables) - 1)
             return 0
+        if addr == CSR_AGE_CMD:
+            self.age_now |= data & 1
+            return 0
         return 1
diff -ruN a/model/test_btq_model.py b/model/test_btq_model.py
--- a/model/test_btq_model.py
+++ b/model/test_btq_model.py
@@ -7,9 +7,9 @@
 import pytest
 
 from btq_model import (
-    BtqModel, Block, CSR_AGING_PERIOD, CSR_ALLOCS, CSR_CTRL, CSR_ID, CSR_RET_SKIPPED,
-    CSR_STATUS, CSR_SWEEPS, CSR_TABLE_CTRL, CSR_TRAINED, base_counter, base_index, lfsr_next,
-    make_group, make_tagged_entry, tagged_entry,
+    BtqModel, Block, CSR_AGE_CMD, CSR_AGING_PERIOD, CSR_ALLOCS, CSR_CTRL, CSR_ID,
+    CSR_RET_SKIPPED, CSR_STATUS, CSR_SWEEPS, CSR_TABLE_CTRL, CSR_TRAINED, base_counter, base_index,
+    lfsr_next, make_group, make_tagged_entry, tagged_entry,
 )
 
 TABLES = 7
@@ -319,24 +319,25 @@
 # Allocation bar
 def test_table_ctrl_fields():
     model = BtqModel(TABLES)
-    assert model.csr_read(CSR_TABLE_CTRL) == (0x10000000, 0)
+    assert model.csr_read(CSR_TABLE_CTRL) == (0x20000000, 0)
     assert model.csr_write(CSR_TABLE_CTRL, 0xFFFFFFFF) == 0
-    assert model.csr_read(CSR_TABLE_CTRL) == (0x1000007F, 0)
-    assert model.csr_write(CSR_TABLE_CTRL, 0x20000055) == 0
-    assert model.csr_read(CSR_TABLE_CTRL) == (0x10000055, 0)
+    assert model.csr_read(CSR_TABLE_CTRL) == (0x2000007F, 0)
+    assert model.csr_write(CSR_TABLE_CTRL, 0x10000055) == 0
+    assert model.csr_read(CSR_TABLE_CTRL) == (0x20000055, 0)
     assert model.csr_read(CSR_CTRL) == (7, 0)
     assert model.csr_read(CSR_ID) == (0x0BD70000 | TABLES, 0)
     five = BtqModel(5)
     five.csr_write(CSR_TABLE_CTRL, 0x7F)
-    assert five.csr_read(CSR_TABLE_CTRL) == (0x1000001F, 0)
+    assert five.csr_read(CSR_TABLE_CTRL) == (0x2000001F, 0)
 
 
-@pytest.mark.parametrize("addr", [0x03C, 0x044])
-def test_offsets_beside_table_ctrl_are_unmapped(addr):
+@pytest.mark.parametrize("addr", [0x03C, 0x048])
+def test_offsets_around_table_ctrl_and_age_cmd_are_unmapped(addr):
     model = BtqModel(TABLES)
     assert model.csr_read(addr) == (0, 1)
     assert model.csr_write(addr, 0x7F) == 1
-    assert model.csr_read(CSR_TABLE_CTRL) == (0x10000000, 0)
+    assert model.csr_read(CSR_TABLE_CTRL) == (0x20000000, 0)
+    assert model.csr_read(CSR_AGE_CMD) == (0, 0)
 
 
 @pytest.mark.parametrize("barred, first, second", [(4, 5, 6), (5, 4, 6), (6, 4, 5)])
@@ -414,7 +415,7 @@
     model = BtqModel(TABLES)
     model.csr_write(CSR_TABLE_CTRL, 0x7F)
     model.reset()
-    assert model.csr_read(CSR_TABLE_CTRL) == (0x10000000, 0)
+    assert model.csr_read(CSR_TABLE_CTRL) == (0x20000000, 0)
     entry_id = model.write(allocation_block(prov=0, uzero=uzero_for([1, 2], 2)))
     model.retire(entry_id, 9, 1, 1, 1, 1)
     assert model.last_alloc_table == 1
@@ -454,6 +455,161 @@
     assert model.counters["sweeps"] == 0
 
 
+# Aging on request
+def useful_at(model, t, index, k):
+    return tagged_entry(model.tagged_rows[t][index], k)[2]
+
+
+def test_age_cmd_fields():
+    model = BtqModel(TABLES)
+    assert model.csr_read(CSR_AGE_CMD) == (0, 0)
+    assert model.csr_write(CSR_AGE_CMD, 0xFFFFFFFE) == 0
+    assert model.csr_read(CSR_AGE_CMD) == (0, 0)
+    assert model.csr_write(CSR_AGE_CMD, 0xFFFFFFFF) == 0
+    assert model.csr_read(CSR_AGE_CMD) == (1, 0)
+    assert model.csr_read(CSR_TABLE_CTRL) == (0x20000000, 0)
+    assert model.csr_read(CSR_CTRL) == (7, 0)
+
+
+@pytest.mark.parametrize("data", [0, 0xFFFFFFFE])
+def test_age_cmd_write_without_bit_zero_changes_nothing(data):
+    model = BtqModel(TABLES)
+    model.csr_write(CSR_AGE_CMD, 1)
+    assert model.csr_write(CSR_AGE_CMD, data) == 0
+    assert model.csr_read(CSR_AGE_CMD) == (1, 0)
+    close(model, model.write(block()))
+    assert model.counters["sweeps"] == 1
+
+
+@pytest.mark.parametrize("ctrl", [0x7, 0x3])
+def test_requested_sweep_follows_next_trained_block(ctrl):
+    model = BtqModel(TABLES)
+    model.csr_write(CSR_CTRL, ctrl)
+    seed_entry(model, 2, 300, 3, 0x55, 1, 2)
+    close(model, model.write(block()))
+    model.csr_write(CSR_AGE_CMD, 1)
+    assert model.counters["sweeps"] == 0
+    assert useful_at(model, 2, 300, 3) == 2
+    close(model, model.write(block()))
+    assert model.csr_read(CSR_SWEEPS) == (1, 0)
+    assert model.csr_read(CSR_AGE_CMD) == (0, 0)
+    assert useful_at(model, 2, 300, 3) == 1
+    for _ in range(3):
+        close(model, model.write(block()))
+    assert model.counters["sweeps"] == 1
+
+
+def test_requested_sweep_restarts_the_count():
+    model = BtqModel(TABLES)
+    model.csr_write(CSR_AGING_PERIOD, 4096)
+    for _ in range(1000):
+        close(model, model.write(block()))
+    model.csr_write(CSR_AGE_CMD, 1)
+    close(model, model.write(block()))
+    assert model.counters["sweeps"] == 1 and model.age_count == 0
+    for _ in range(4095):
+        close(model, model.write(block()))
+    assert model.counters["sweeps"] == 1
+    close(model, model.write(block()))
+    assert model.counters["sweeps"] == 2
+
+
+def test_block_due_for_both_starts_one_sweep():
+    model = BtqModel(TABLES)
+    model.csr_write(CSR_AGING_PERIOD, 4096)
+    seed_entry(model, 5, 40, 1, 0x21, 0, 3)
+    for _ in range(4095):
+        close(model, model.write(block()))
+    model.csr_write(CSR_AGE_CMD, 1)
+    close(model, model.write(block()))
+    assert model.counters["sweeps"] == 1 and model.age_count == 0
+    assert model.csr_read(CSR_AGE_CMD) == (0, 0)
+    assert useful_at(model, 5, 40, 1) == 2
+
+
+# A request written while the periodic sweep of block N runs is taken by block N+1, which waited
+# through that sweep, so the useful field is 0 again before block N+2 allocates into the entry.
+def test_request_during_periodic_sweep_is_taken_by_next_block():
+    model = BtqModel(TABLES)
+    model.csr_write(CSR_AGING_PERIOD, 4096)
+    seed_entry(model, 6, 0x16, 2, 0x12, 1, 2)
+    for _ in range(4096):
+        close(model, model.write(block()))
+    assert model.counters["sweeps"] == 1
+    assert useful_at(model, 6, 0x16, 2) == 1
+    model.csr_write(CSR_AGE_CMD, 1)
+    close(model, model.write(block()))
+    assert model.counters["sweeps"] == 2
+    assert useful_at(model, 6, 0x16, 2) == 0
+    entry_id = model.write(allocation_block(prov=5, uzero=uzero_for([6], 2)))
+    model.retire(entry_id, 9, 1, 1, 1, 1)
+    assert model.counters["allocs"] == 1 and model.counters["alloc_drop"] == 0
+    assert tagged_entry(model.tagged_rows[6][0x16], 2) == (0x46, 0, 0)
+    assert model.counters["sweeps"] == 2
+
+
+def test_request_waits_while_training_is_off():
+    model = BtqModel(TABLES)
+    model.csr_write(CSR_CTRL, 0x6)
+    model.csr_write(CSR_AGE_CMD, 1)
+    for _ in range(5):
+        close(model, model.write(block()))
+    assert model.counters["dropped_blocks"] == 5 and model.counters["sweeps"] == 0
+    assert model.csr_read(CSR_AGE_CMD) == (1, 0)
+    model.csr_write(CSR_CTRL, 0x7)
+    close(model, model.write(block()))
+    assert model.counters["sweeps"] == 1
+    assert model.csr_read(CSR_AGE_CMD) == (0, 0)
+
+
+def test_second_write_before_the_start_gives_one_sweep():
+    model = BtqModel(TABLES)
+    seed_entry(model, 1, 9, 0, 0x33, 0, 3)
+    model.csr_write(CSR_AGE_CMD, 1)
+    model.csr_write(CSR_AGE_CMD, 1)
+    for _ in range(3):
+        close(model, model.write(block()))
+    assert model.csr_read(CSR_SWEEPS) == (1, 0)
+    assert useful_at(model, 1, 9, 0) == 2
+
+
+# A write that reaches the core domain in the cycle a sweep starts wins over the clear. At the
+# model's level it lands after the block that started the sweep.
+def test_write_in_start_cycle_gives_a_further_sweep():
+    model = BtqModel(TABLES)
+    seed_entry(model, 1, 9, 0, 0x33, 0, 3)
+    model.csr_write(CSR_AGE_CMD, 1)
+    close(model, model.write(block()))
+    model.csr_write(CSR_AGE_CMD, 1)
+    assert model.csr_read(CSR_SWEEPS) == (1, 0)
+    assert model.csr_read(CSR_AGE_CMD) == (1, 0)
+    for _ in range(3):
+        close(model, model.write(block()))
+    assert model.csr_read(CSR_SWEEPS) == (2, 0)
+    assert model.csr_read(CSR_AGE_CMD) == (0, 0)
+    assert useful_at(model, 1, 9, 0) == 1
+
+
+def test_core_reset_clears_the_request():
+    model = BtqModel(TABLES)
+    model.csr_write(CSR_AGE_CMD, 1)
+    model.reset()
+    assert model.csr_read(CSR_AGE_CMD) == (0, 0)
+    close(model, model.write(block()))
+    assert model.counters["sweeps"] == 0
+
+
+def test_apb_reset_keeps_the_request():
+    model = BtqModel(TABLES)
+    model.csr_write(CSR_CTRL, 0x3)
+    model.csr_write(CSR_AGE_CMD, 1)
+    model.apb_reset()
+    assert model.csr_read(CSR_AGE_CMD) == (1, 0)
+    assert model.csr_read(CSR_CTRL) == (3, 0)
+    close(model, model.write(block()))
+    assert model.counters["sweeps"] == 1
+
+
 # Registers
 @pytest.mark.parametrize("addr", [0x008, 0x00C, 0x010, 0x030, 0x034, 0xFFC])
 def test_read_only_and_unmapped_writes_fail(addr):
@@ -530,11 +686,13 @@
             trace.append(f"T {entry_id:x} " + " ".join(str(v) for v in record))
             expected.append(f"T {model.head} {model.tail} {model.lfsr}")
         elif choice < 0.985:
-            addr = rng.choice([0x0, 0x0, 0x4, 0x8, 0x10, 0x40])
+            addr = rng.choice([0x0, 0x0, 0x4, 0x8, 0x10, 0x40, 0x44])
             if addr == CSR_CTRL:
                 data = rng.choice([7] * 8 + [3, 5, 6])
             elif addr == CSR_TABLE_CTRL:
                 data = rng.choice([0, 0, rng.getrandbits(32)])
+            elif addr == CSR_AGE_CMD:
+                data = rng.choice([1, 1, 0, rng.getrandbits(32)])
             else:
                 data = rng.choice([4096, 0, 5000])
             trace.append(f"C {addr:x} {data:x}")
@@ -564,6 +722,7 @@
     assert model.counters["sweeps"] >= 1 and model.counters["allocs"] > 100
     assert model.counters["ret_skipped"] > 0 and model.counters["rdr_ignored"] > 0
     assert any(line.startswith("C 40 ") and int(line.split()[2], 16) & 0x7F for line in trace)
+    assert any(line.startswith("C 44 ") and int(line.split()[2], 16) & 1 for line in trace)
     (tmp_path / "trace.txt").write_text("\n".join(trace) + "\n")
     tb = Path(__file__).resolve().parent.parent / "tb"
     build = subprocess.run([verilator, "--binary", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "2",
