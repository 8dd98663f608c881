diff --git a/tb/btq_scoreboard.sv b/tb/btq_scoreboard.sv
index 03d3e19..4a00997 100644
--- a/tb/btq_scoreboard.sv
+++ b/tb/btq_scoreboard.sv
@@ -7,6 +7,7 @@ class btq_scoreboard;
   localparam bit [15:0] LFSR_RESET = 16'hACE1;
   localparam int AGING_PERIOD_RESET = 65536;
   localparam int AGING_PERIOD_FLOOR = 4096;
+  localparam bit [3:0] TABLE_CTRL_REVISION = 4'd1;
 
   localparam int OP_NONE = 0;
   localparam int OP_UPDATE = 1;
@@ -33,6 +34,7 @@ class btq_scoreboard;
   // training and registers
   bit [15:0] lfsr;
   bit [2:0]  ctrl;
+  bit [6:0]  alloc_off;
   int        aging_period;
   int        age_count;
   bit [31:0] trained;
@@ -66,6 +68,7 @@ class btq_scoreboard;
     foreach (base[i]) base[i] = '0;
     lfsr = LFSR_RESET;
     ctrl = 3'h7;
+    alloc_off = '0;
     aging_period = AGING_PERIOD_RESET;
     age_count = 0;
     trained = '0;
@@ -299,7 +302,7 @@ class btq_scoreboard;
       while (!mispredicted[first_slot]) first_slot++;
       g = first_slot / 4;
       prov = int'(block.group[10 * g + 7 +: 3]);
-      for (int t = prov + 1; t <= num_tables; t++) if (block.uzero_bit(t, g)) candidates.push_back(t);
+      for (int t = prov + 1; t <= num_tables; t++) if (block.uzero_bit(t, g) && !alloc_off[t - 1]) candidates.push_back(t);
       if (candidates.size() > 0) begin
         step = lfsr_step();
         if (step[1:0] != 0 || candidates.size() == 1) choice = candidates[0];
@@ -430,6 +433,7 @@ class btq_scoreboard;
       12'h028: data = ret_skipped;
       12'h02C: data = ret_stray;
       12'h030: data = dropped_blocks;
+      12'h040: data = {TABLE_CTRL_REVISION, 21'd0, alloc_off};
       default: return 1;
     endcase
     return 0;
@@ -444,6 +448,10 @@ class btq_scoreboard;
       aging_period = data[16:0] < AGING_PERIOD_FLOOR ? AGING_PERIOD_FLOOR : int'(data[16:0]);
       return 0;
     end
+    if (addr == 12'h040) begin
+      alloc_off = data[6:0] & 7'((1 << num_tables) - 1);
+      return 0;
+    end
     return 1;
   endfunction
 endclass
diff --git a/tb/tb_oder_btq_tests.svh b/tb/tb_oder_btq_tests.svh
index 33b5ff9..e7d2095 100644
--- a/tb/tb_oder_btq_tests.svh
+++ b/tb/tb_oder_btq_tests.svh
@@ -12,6 +12,7 @@ task automatic run_test();
     "redirect": test_redirect();
     "registers": test_registers();
     "random": test_random();
+    "table_ctrl": test_table_ctrl();
     default: error($sformatf("unknown run %s", test_name));
   endcase
 endtask
@@ -1301,3 +1302,328 @@ task automatic merge_in_write_cycle_variant(int t, bit [8:0] row, int gap, int v
   if (errors != errors_before)
     $display("merge in the write cycle failed in table %0d row %h with %0d idle cycles", t, row, gap);
 endtask
+
+// TABLE_CTRL (revision C0): bit t-1 of ALLOC_OFF bars table t from allocation, bits 31 to 28 read 1
+localparam bit [11:0] CSR_ALLOC_DROP = 12'h018;
+localparam bit [11:0] CSR_TABLE_CTRL = 12'h040;
+localparam bit [31:0] TABLE_CTRL_REVISION = 32'h1000_0000;
+
+int bar_row = 32;
+
+task automatic expect_bar(bit [6:0] bar, string what);
+  if (sb.alloc_off != bar) error($sformatf("%s: the model holds ALLOC_OFF %h, expected %h", what, sb.alloc_off, bar));
+  csr_expect(CSR_TABLE_CTRL, TABLE_CTRL_REVISION | 32'(bar), what);
+endtask
+
+task automatic write_bar(bit [6:0] bar);
+  csr_write(CSR_TABLE_CTRL, 32'(bar));
+endtask
+
+function automatic bit table_empty(int t);
+  for (int i = 0; i < 512; i++) if (sb.tagged_rows[t][i] != 0) return 0;
+  return 1;
+endfunction
+
+// Mispredicted blocks, each allocating for one group of a row of its own; tables are the candidates
+// after the provider. Every block closes behind the writes, and training has ended when it returns.
+task automatic bar_burst(int count, int prov, bit [6:0] tables, string where);
+  btq_block blocks [$];
+  btq_record closing [$];
+  bit [8:0] rows [$];
+  for (int i = 0; i < count; i++) begin
+    int g = bar_row % 4;
+    bit [8:0] row = 9'(bar_row);
+    bit [27:0] uzero = '0;
+    for (int t = 1; t <= TABLES; t++) uzero[4 * (t - 1) + g] = tables[t - 1];
+    blocks.push_back(table_block(48'h0000_4005_0000 + 48'(32 * bar_row), g, prov, row, {2'b01, row}, 0, 0, uzero));
+    closing.push_back(record(0, 4 * g + 1, 1, bar_row % 3 != 0, 1, 1));
+    rows.push_back(row);
+    bar_row = bar_row == 511 ? 32 : bar_row + 1;
+  end
+  stream_closed(blocks, closing, where);
+  wait_cycles(32);
+  for (int t = 1; t <= TABLES; t++) begin
+    if (!sb.alloc_off[t - 1]) continue;
+    foreach (rows[i])
+      if (sb.tagged_rows[t][rows[i]] != 0) error($sformatf("%s: the model allocated in barred table %0d", where, t));
+  end
+endtask
+
+// Quiet point: registers against the model, TABLE_CTRL too
+task automatic bar_quiesce(string where);
+  quiesce(where);
+  expect_bar(sb.alloc_off, $sformatf("%s: TABLE_CTRL", where));
+endtask
+
+// Read-back of both fields, writes to REVISION and to unused bits, and the offsets around the register
+task automatic bar_register();
+  bit [31:0] data;
+  bit [11:0] unmapped [6];
+  unmapped = '{12'h03C, 12'h044, 12'h048, 12'h0C0, 12'h140, 12'h840};
+  expect_bar(0, "TABLE_CTRL reset value");
+  for (int b = 0; b < 32; b++) begin
+    csr_write(CSR_TABLE_CTRL, 32'(1) << b);
+    expect_bar(b < TABLES ? 7'(1 << b) : 7'h00, $sformatf("TABLE_CTRL after writing bit %0d", b));
+  end
+  csr_write(CSR_TABLE_CTRL, 32'hFFFF_FFFF);
+  expect_bar(7'h7F, "TABLE_CTRL after writing ones");
+  csr_write(CSR_TABLE_CTRL, 32'hE000_0055);
+  expect_bar(7'h55, "TABLE_CTRL after writing REVISION 14");
+  csr_write(CSR_TABLE_CTRL, 32'hEFFF_FF80);
+  expect_bar(7'h00, "TABLE_CTRL after writing every bit but ALLOC_OFF and REVISION bit 28");
+  csr_write(CSR_TABLE_CTRL, 32'h7F);
+  foreach (unmapped[i]) begin
+    csr_write(unmapped[i], 32'h0000_0000);
+    csr_read(unmapped[i], data);
+  end
+  expect_bar(7'h7F, "TABLE_CTRL after writes to unmapped offsets");
+
+  // CTRL with every bit written bars nothing, and CTRL and ID read as before
+  csr_write(CSR_TABLE_CTRL, 0);
+  csr_write(CSR_CTRL, 32'hFFFF_FFFF);
+  csr_expect(CSR_CTRL, 32'h7, "CTRL after writing ones");
+  expect_bar(0, "TABLE_CTRL after writing ones to CTRL");
+  csr_expect(CSR_ID, 32'h0BD7_0000 | TABLES, "ID");
+  check_registers("TABLE_CTRL read-back");
+endtask
+
+// Each bit alone. The barred table is the first candidate behind its provider, then the second behind a
+// provider one shorter, and the last table barred behind table 6 leaves no candidate.
+task automatic bar_each_table();
+  for (int t = 1; t <= TABLES; t++) begin
+    bit [15:0] lfsr;
+    bit [31:0] drops;
+    write_bar(7'(1 << (t - 1)));
+    lfsr = sb.lfsr;
+    drops = sb.alloc_drop;
+    bar_burst(4, t - 1, 7'h7F, $sformatf("table %0d barred as first candidate", t));
+    if (t == TABLES && (sb.lfsr != lfsr || sb.alloc_drop != drops))
+      error("the model made an attempt with its only candidate barred");
+    bar_burst(4, t > 1 ? t - 2 : 0, 7'h7F, $sformatf("table %0d barred as second candidate", t));
+    bar_quiesce($sformatf("table %0d barred", t));
+  end
+endtask
+
+// Every table longer than the provider barred, then a new bar before each burst
+task automatic bar_bursts();
+  bit [6:0] patterns [8] = '{7'h01, 7'h06, 7'h55, 7'h2A, 7'h00, 7'h7E, 7'h3C, 7'h41};
+  for (int prov = 0; prov < TABLES; prov++) begin
+    bit [15:0] lfsr = sb.lfsr;
+    bit [31:0] drops = sb.alloc_drop;
+    bit [31:0] allocs = sb.allocs;
+    write_bar(7'(7'h7F << prov));
+    bar_burst(3, prov, 7'h7F, $sformatf("every table after %0d barred", prov));
+    if (sb.lfsr != lfsr || sb.alloc_drop != drops || sb.allocs != allocs)
+      error("the model made an attempt with every candidate barred");
+  end
+  expect_counter(CSR_ALLOC_DROP, sb.alloc_drop, "ALLOC_DROP after blocks with every candidate barred");
+  foreach (patterns[i]) begin
+    write_bar(patterns[i]);
+    bar_burst(6, i % 3, i % 2 == 0 ? 7'h7F : 7'h5D, $sformatf("burst with ALLOC_OFF %h", patterns[i]));
+  end
+  bar_quiesce("bursts between bar changes");
+  check_tables("bursts between bar changes");
+endtask
+
+// Entries of a barred table are still updated, aged and read
+task automatic bar_keeps_entries();
+  btq_block blocks [$];
+  btq_record closing [$];
+  int first = bar_row;
+  int slots [$];
+  write_bar(0);
+  bar_burst(4, 2, 7'h04, "entries for table 3");
+  for (int i = 0; i < 4; i++)
+    if (sb.tagged_rows[3][first + i] == 0) error("table 3 setup: the model allocated nothing");
+  write_bar(7'h04);
+  for (int n = 0; n < 2; n++) begin
+    for (int i = 0; i < 4; i++) begin
+      int g = (first + i) % 4;
+      bit [8:0] row = 9'(first + i);
+      blocks.push_back(table_block(48'h0000_4006_0000 + 48'(32 * blocks.size()), g, 3, row, {2'b01, row}, 0, 0));
+      closing.push_back(record(0, 4 * g + 1, 1, 1, 0, 1));
+    end
+  end
+  stream_closed(blocks, closing, "updates of a barred table");
+  bar_quiesce("updates of a barred table");
+  for (int i = 0; i < 4; i++)
+    if (sb.tagged_rows[3][first + i][16 * ((first + i) % 4) +: 2] != 2'd2)
+      error("barred table: the model's useful fields did not rise as planned");
+
+  // a sweep at the floor period lowers them again
+  csr_write(CSR_AGING_PERIOD, 4096);
+  blocks.delete();
+  while (sb.age_count + blocks.size() < 4096 + 8) begin
+    blocks.push_back(simple_block(48'h0000_4007_0000 + 48'(32 * (blocks.size() % 64))));
+    slots.push_back(-1);
+  end
+  stream_closing(blocks, slots, "aging a barred table");
+  bar_quiesce("aging a barred table");
+  if (sb.sweeps == 0) error("barred table: the model shows no sweep");
+  for (int i = 0; i < 4; i++)
+    if (sb.tagged_rows[3][first + i][16 * ((first + i) % 4) +: 2] != 2'd1)
+      error("barred table: the model's useful fields were not aged");
+  check_tables("entries of a barred table");
+endtask
+
+// Random traffic with a new random bar at each quiet point
+task automatic bar_random(int segments);
+  random_on = 1;
+  pred_mode = PRED_RANDOM;
+  for (int segment = 0; segment < segments; segment++) begin
+    traffic_hold = 0;
+    wait_cycles(1000);
+    quiesce($sformatf("random bars, segment %0d", segment));
+    csr_write(CSR_TABLE_CTRL, prng.next());
+    expect_bar(sb.alloc_off, "TABLE_CTRL with random traffic");
+  end
+  traffic_hold = 0;
+  wait_cycles(800);
+  drain_random("random bars");
+  check_tables("random bars");
+endtask
+
+// APB reset alone: the bar is kept. A write in flight at the reset is done or dropped, never replayed.
+task automatic bar_apb_reset();
+  bit [31:0] data;
+  bit slverr;
+  bit completed;
+  write_bar(7'h2A);
+  traffic_hold = 0;
+  wait_cycles(600);
+  @(negedge apb_clk);
+  apb_rst_n = 1'b0;
+  repeat (4) @(negedge apb_clk);
+  apb_rst_n = 1'b1;
+  apb_transfer(0, CSR_TABLE_CTRL, 0, 1, data, slverr, completed);
+  if (!completed || slverr || data != (TABLE_CTRL_REVISION | 32'h2A))
+    error($sformatf("TABLE_CTRL in the first cycle after an APB reset: completed %0b PSLVERR %0b data %h, expected %h",
+                    completed, slverr, data, TABLE_CTRL_REVISION | 32'h2A));
+  wait_cycles(600);
+  quiesce("APB reset with the bar set");
+  expect_bar(7'h2A, "TABLE_CTRL after an APB reset");
+
+  bar_apb_reset_in_flight(7'h15, 1);
+  bar_apb_reset_in_flight(7'h33, 0);
+  traffic_hold = 0;
+  wait_cycles(800);
+  drain_random("APB reset with the bar set");
+  check_tables("APB reset with the bar set");
+endtask
+
+// The APB reset falls in the setup phase (early) or one cycle into the access, with the core quiet
+task automatic bar_apb_reset_in_flight(bit [6:0] bar, bit late);
+  bit [31:0] data;
+  bit slverr;
+  bit completed;
+  bit [6:0] previous = sb.alloc_off;
+  @(negedge apb_clk);
+  fork
+    apb_transfer(1, CSR_TABLE_CTRL, 32'(bar), 1, data, slverr, completed);
+    begin
+      if (late) @(negedge apb_clk);
+      #1.0;
+      apb_rst_n = 1'b0;
+    end
+  join
+  repeat (6) @(negedge apb_clk);
+  apb_rst_n = 1'b1;
+  apb_transfer(0, CSR_TABLE_CTRL, 0, 1, data, slverr, completed);
+  if (!completed || slverr) error($sformatf("TABLE_CTRL read after an APB reset: completed %0b PSLVERR %0b", completed, slverr));
+  else if (data == (TABLE_CTRL_REVISION | 32'(bar))) void'(sb.csr_write(CSR_TABLE_CTRL, 32'(bar)));
+  else if (data != (TABLE_CTRL_REVISION | 32'(previous)))
+    error($sformatf("TABLE_CTRL reads %h after an APB reset during a write, expected %h or %h", data,
+                    TABLE_CTRL_REVISION | 32'(previous), TABLE_CTRL_REVISION | 32'(bar)));
+  $display("table_ctrl: the write in flight at an APB reset %0s the access was %0s", late ? "one cycle into" : "at the start of",
+           sb.alloc_off == bar ? "done" : "dropped");
+  wait_cycles(300);
+  expect_bar(sb.alloc_off, "TABLE_CTRL later (an abandoned write must not be replayed)");
+endtask
+
+// Core reset alone in mid-traffic with table 1 barred and a write of TABLE_CTRL as the reset falls.
+// The bar and the tables clear, accesses fail until clearing ends, and table 1 takes allocations again
+// until the bar is written.
+task automatic bar_core_reset();
+  bit [31:0] data;
+  bit slverr;
+  bit completed;
+  write_bar(7'h01);
+  traffic_hold = 0;
+  wait_cycles(800);
+  @(negedge apb_clk);
+  fork
+    apb_transfer(1, CSR_TABLE_CTRL, 32'h7F, 1, data, slverr, completed);
+    begin
+      #1.5;
+      rst_n = 1'b0;
+    end
+  join
+  random_on = 0;
+  csr_refused(0, CSR_TABLE_CTRL, 0, 0, "while the core is in reset");
+  wait_cycles(10);
+  @(negedge apb_clk);
+  rst_n = 1'b1;
+  csr_refused(1, CSR_TABLE_CTRL, 32'h7F, 1, "in the first APB cycle after the core reset ended");
+  while (!core_seen_ready && cycle - release_cycle < CLEAR_CYCLES - 40)
+    csr_refused(0, CSR_TABLE_CTRL, 0, 0, "while the core clears its tables");
+  wait_core_ready();
+  repeat (4) @(negedge apb_clk);
+  expect_bar(0, "TABLE_CTRL after a core reset with the bar set");
+  check_registers("after a core reset with the bar set");
+  check_tables("tables after a core reset with the bar set");
+
+  bar_burst(4, 0, 7'h03, "table 1 after a core reset");
+  if (table_empty(1)) error("the model allocated nothing in table 1 after the core reset");
+  write_bar(7'h01);
+  bar_burst(8, 0, 7'h07, "table 1 barred again");
+  bar_quiesce("table 1 barred again");
+  check_tables("table 1 barred again");
+endtask
+
+// Boot order: blocks are written once md_ready rises, and the bar is written before their first record,
+// so table 1 stays empty
+task automatic bar_boot_order();
+  btq_step steps [$];
+  btq_step step;
+  bit [7:0] first;
+  write_bar(7'h01);
+  @(negedge apb_clk);
+  rst_n = 1'b0;
+  wait_cycles(10);
+  @(negedge apb_clk);
+  rst_n = 1'b1;
+  for (int i = 0; i < 8; i++) begin
+    int g = i % 4;
+    bit [27:0] uzero = 28'h111 << g;
+    step = write_step(table_block(48'h0000_4008_0000 + 48'(32 * i), g, 0, 9'(i), {2'b11, 9'(i)}, 0, 0, uzero));
+    steps.push_back(step);
+  end
+  push_steps(steps);
+  wait_core_ready();
+  wait_script("writes after a core reset");
+  first = steps[0].write_id;
+  if (first != 8'h00) error($sformatf("first write after a core reset took ID %h", first));
+  repeat (4) @(negedge apb_clk);
+  write_bar(7'h01);
+  steps.delete();
+  for (int i = 0; i < 8; i++) steps.push_back(records_step(record(8'(first + 8'(i)), 4 * (i % 4) + 1, 1, i % 2, 1, 1)));
+  run_steps(steps);
+  wait_cycles(32);
+  if (!table_empty(1)) error("the model allocated in table 1, barred before the first record");
+  if (sb.allocs != 8) error($sformatf("boot order: the model shows %0d allocations, expected 8", sb.allocs));
+  bar_quiesce("bar written before the first record");
+  check_tables("bar written before the first record");
+endtask
+
+task automatic test_table_ctrl();
+  boot();
+  bar_register();
+  pred_mode = PRED_RANDOM;
+  bar_each_table();
+  bar_bursts();
+  bar_keeps_entries();
+  bar_random(3);
+  bar_apb_reset();
+  bar_core_reset();
+  bar_boot_order();
+endtask
