diff -ruN a/tb/btq_scoreboard.sv b/tb/btq_scoreboard.sv
--- a/tb/btq_scoreboard.sv
+++ b/tb/btq_scoreboard.sv
@@ -7,7 +7,7 @@
   localparam bit [15:0] LFSR_RESET = 16'hACE1;
   localparam int AGING_PERIOD_RESET = 65536;
   localparam int AGING_PERIOD_FLOOR = 4096;
-  localparam bit [3:0] TABLE_CTRL_REVISION = 4'd1;
+  localparam bit [3:0] TABLE_CTRL_REVISION = 4'd2;
 
   localparam int OP_NONE = 0;
   localparam int OP_UPDATE = 1;
@@ -35,6 +35,7 @@
   bit [15:0] lfsr;
   bit [2:0]  ctrl;
   bit [6:0]  alloc_off;
+  bit        age_now;
   int        aging_period;
   int        age_count;
   bit [31:0] trained;
@@ -69,6 +70,7 @@
     lfsr = LFSR_RESET;
     ctrl = 3'h7;
     alloc_off = '0;
+    age_now = 0;
     aging_period = AGING_PERIOD_RESET;
     age_count = 0;
     trained = '0;
@@ -319,9 +321,10 @@
       if (req_any[t]) apply_tagged(t, int'(block.idx[t]), block.tag[t], req_op[t], req_dir[t], req_up[t], req_down[t]);
     end
     age_count++;
-    if (ctrl[2] && age_count >= aging_period) begin
+    if ((ctrl[2] && age_count >= aging_period) || age_now) begin
       sweep();
       age_count = 0;
+      age_now = 0;
     end
   endfunction
 
@@ -434,6 +437,7 @@
       12'h02C: data = ret_stray;
       12'h030: data = dropped_blocks;
       12'h040: data = {TABLE_CTRL_REVISION, 21'd0, alloc_off};
+      12'h044: data = {31'd0, age_now};
       default: return 1;
     endcase
     return 0;
@@ -452,6 +456,10 @@
       alloc_off = data[6:0] & 7'((1 << num_tables) - 1);
       return 0;
     end
+    if (addr == 12'h044) begin
+      age_now |= data[0];
+      return 0;
+    end
     return 1;
   endfunction
 endclass
diff -ruN a/tb/tb_oder_btq_tests.svh b/tb/tb_oder_btq_tests.svh
--- a/tb/tb_oder_btq_tests.svh
+++ b/tb/tb_oder_btq_tests.svh
@@ -13,6 +13,7 @@
     "registers": test_registers();
     "random": test_random();
     "table_ctrl": test_table_ctrl();
+    "age_cmd": test_age_cmd();
     default: error($sformatf("unknown run %s", test_name));
   endcase
 endtask
@@ -1303,10 +1304,12 @@
     $display("merge in the write cycle failed in table %0d row %h with %0d idle cycles", t, row, gap);
 endtask
 
-// TABLE_CTRL (revision C0): bit t-1 of ALLOC_OFF bars table t from allocation, bits 31 to 28 read 1
+// TABLE_CTRL: bit t-1 of ALLOC_OFF bars table t from allocation, bits 31 to 28 read the revision that the
+// scoreboard models (1 for C0, 2 for E1)
 localparam bit [11:0] CSR_ALLOC_DROP = 12'h018;
 localparam bit [11:0] CSR_TABLE_CTRL = 12'h040;
-localparam bit [31:0] TABLE_CTRL_REVISION = 32'h1000_0000;
+localparam bit [11:0] CSR_AGE_CMD = 12'h044;
+localparam bit [31:0] TABLE_CTRL_REVISION = {btq_scoreboard::TABLE_CTRL_REVISION, 28'd0};
 
 int bar_row = 32;
 
@@ -1355,11 +1358,12 @@
   expect_bar(sb.alloc_off, $sformatf("%s: TABLE_CTRL", where));
 endtask
 
-// Read-back of both fields, writes to REVISION and to unused bits, and the offsets around the register
+// Read-back of both fields, writes to REVISION and to unused bits, and the offsets around the register,
+// which the scoreboard maps as the revision does
 task automatic bar_register();
   bit [31:0] data;
-  bit [11:0] unmapped [6];
-  unmapped = '{12'h03C, 12'h044, 12'h048, 12'h0C0, 12'h140, 12'h840};
+  bit [11:0] neighbours [6];
+  neighbours = '{12'h03C, 12'h044, 12'h048, 12'h0C0, 12'h140, 12'h840};
   expect_bar(0, "TABLE_CTRL reset value");
   for (int b = 0; b < 32; b++) begin
     csr_write(CSR_TABLE_CTRL, 32'(1) << b);
@@ -1369,14 +1373,18 @@
   expect_bar(7'h7F, "TABLE_CTRL after writing ones");
   csr_write(CSR_TABLE_CTRL, 32'hE000_0055);
   expect_bar(7'h55, "TABLE_CTRL after writing REVISION 14");
-  csr_write(CSR_TABLE_CTRL, 32'hEFFF_FF80);
-  expect_bar(7'h00, "TABLE_CTRL after writing every bit but ALLOC_OFF and REVISION bit 28");
+  csr_write(CSR_TABLE_CTRL, ~(TABLE_CTRL_REVISION | 32'h7F));
+  expect_bar(7'h00, "TABLE_CTRL after writing every bit but ALLOC_OFF and the REVISION bits that are set");
   csr_write(CSR_TABLE_CTRL, 32'h7F);
-  foreach (unmapped[i]) begin
-    csr_write(unmapped[i], 32'h0000_0000);
-    csr_read(unmapped[i], data);
+  foreach (neighbours[i]) begin
+    bit [31:0] expected;
+    csr_write(neighbours[i], 32'h0000_0000);
+    csr_read(neighbours[i], data);
+    if (!sb.csr_read(neighbours[i], expected) && data != expected)
+      error($sformatf("offset %h beside TABLE_CTRL reads %h, expected %h", neighbours[i], data, expected));
   end
-  expect_bar(7'h7F, "TABLE_CTRL after writes to unmapped offsets");
+  expect_bar(7'h7F, "TABLE_CTRL after writes to the offsets around it");
+  revision_map();
 
   // CTRL with every bit written bars nothing, and CTRL and ID read as before
   csr_write(CSR_TABLE_CTRL, 0);
@@ -1387,6 +1395,19 @@
   check_registers("TABLE_CTRL read-back");
 endtask
 
+// 0x044 is unmapped before REVISION 2 and holds AGE_CMD from it on, with AGE_NOW in bit 0. The request
+// written here is served by the first block that trains, in the scoreboard too.
+task automatic revision_map();
+  bit [31:0] data;
+  bit mapped = TABLE_CTRL_REVISION[31:28] >= 4'd2;
+  if (sb.csr_read(CSR_AGE_CMD, data) == mapped) error("the scoreboard's map of 0x044 disagrees with its REVISION");
+  if (!mapped) return;
+  csr_write(CSR_AGE_CMD, 32'hFFFF_FFFE);
+  csr_expect(CSR_AGE_CMD, 0, "AGE_CMD after writing every bit but AGE_NOW");
+  csr_write(CSR_AGE_CMD, 32'hFFFF_FFFF);
+  csr_expect(CSR_AGE_CMD, 1, "AGE_CMD after writing ones");
+endtask
+
 // Each bit alone. The barred table is the first candidate behind its provider, then the second behind a
 // provider one shorter, and the last table barred behind table 6 leaves no candidate.
 task automatic bar_each_table();
@@ -1627,3 +1648,403 @@
   bar_core_reset();
   bar_boot_order();
 endtask
+
+// AGE_CMD (revision E1): a write of 1 to AGE_NOW asks for one sweep after the next trained block that issues
+localparam bit [8:0] AGE_ROW = 9'h0A4;
+localparam bit [8:0] AGE_ENTRY_ROW = 9'h116;
+localparam int AGE_ENTRY_TABLE = 6;
+localparam int AGE_ENTRY_GROUP = 2;
+
+localparam int TRIAL_REQUEST = 0;
+localparam int TRIAL_STATUS = 1;
+localparam int TRIAL_REPEAT = 2;
+
+int      age_block_count = 0;
+realtime start_phase = -1.0;
+
+function automatic bit [47:0] age_address();
+  age_block_count++;
+  return 48'h0000_400A_0000 + 48'(32 * (age_block_count % 2048));
+endfunction
+
+function automatic int age_useful(int t, bit [8:0] row, int k);
+  return int'(sb.tagged_rows[t][row][16 * k +: 2]);
+endfunction
+
+// Entry t % 4 of row raised in tables 1 to 4, or 4 to 7, by a correct prediction whose provider and
+// alternate disagree
+function automatic btq_block raise_block(bit [8:0] row, bit high_tables);
+  btq_block block = simple_block(age_address());
+  for (int t = 1; t <= TABLES; t++) begin
+    block.idx[t] = row;
+    block.tag[t] = {2'b01, row};
+  end
+  for (int g = 0; g < 4; g++) block.set_group(g, g == 0 ? 4 : high_tables ? g + 4 : g, 0, 0, 0);
+  return block;
+endfunction
+
+// Its four branch records, the last one closing the block unless the closing record comes apart
+task automatic raise_records(bit [7:0] id, bit close);
+  btq_step steps [$];
+  for (int g = 0; g < 4; g++) steps.push_back(records_step(record(id, 4 * g + 1, 1, 1, 0, close && g == 3)));
+  run_steps(steps);
+endtask
+
+task automatic raise(bit [8:0] row, bit high_tables);
+  bit [7:0] id;
+  write_block(raise_block(row, high_tables), id);
+  wait_cycles(RECORD_GAP);
+  raise_records(id, 1);
+endtask
+
+// One entry of row in every table, allocated and then raised to useful 3
+task automatic age_seed(bit [8:0] row);
+  btq_block blocks [$];
+  btq_record closing [$];
+  for (int t = 1; t <= TABLES; t++) begin
+    blocks.push_back(alloc_block(age_address(), t, t % 4, row, {2'b01, row}));
+    closing.push_back(record(0, 4 * (t % 4) + 1, 1, 1, 1, 1));
+  end
+  stream_closed(blocks, closing, "entries to age");
+  for (int i = 0; i < 3; i++) begin
+    raise(row, 0);
+    raise(row, 1);
+  end
+  for (int t = 1; t <= TABLES; t++)
+    if (age_useful(t, row, t % 4) != 3) error($sformatf("aging setup: the model's entry in table %0d is not at useful 3", t));
+endtask
+
+// Training and any sweep have ended; SWEEPS, TRAINED, DROPPED_BLOCKS and AGE_CMD then match the model. TRAINED
+// is read before STATUS, so a sweep that a block starts shows in the STATUS read.
+task automatic age_settle(string where);
+  bit [31:0] status;
+  bit [31:0] trained;
+  bit [31:0] dropped;
+  bit done = 0;
+  for (int poll = 0; poll < 40 && !done; poll++) begin
+    csr_read(CSR_TRAINED, trained);
+    csr_read(CSR_DROPPED_BLOCKS, dropped);
+    csr_read(CSR_STATUS, status);
+    done = trained == sb.trained && dropped == sb.dropped_blocks && !status[24];
+    if (!done) wait_cycles(50);
+  end
+  if (!done) error($sformatf("%s: TRAINED %0d DROPPED %0d STATUS %h never reached trained %0d dropped %0d", where,
+                             trained, dropped, status, sb.trained, sb.dropped_blocks));
+  wait_cycles(8);
+  csr_expect(CSR_SWEEPS, sb.sweeps, $sformatf("%s: SWEEPS", where));
+  csr_expect(CSR_AGE_CMD, 32'(sb.age_now), $sformatf("%s: AGE_CMD", where));
+endtask
+
+// Reset value, the fields, and the offsets around the register. The request written last, with the core
+// idle, must be held until a block trains.
+task automatic age_register();
+  bit [31:0] data;
+  bit [11:0] neighbours [11];
+  neighbours = '{12'h03C, 12'h040, 12'h048, 12'h04C, 12'h050, 12'h054, 12'h064, 12'h0C4, 12'h144, 12'h444, 12'h844};
+  csr_expect(CSR_TABLE_CTRL, TABLE_CTRL_REVISION, "TABLE_CTRL reset value");
+  csr_expect(CSR_AGE_CMD, 0, "AGE_CMD reset value");
+  foreach (neighbours[i]) begin
+    bit [31:0] expected;
+    csr_write(neighbours[i], 32'hFFFF_FFFF);
+    csr_read(neighbours[i], data);
+    if (!sb.csr_read(neighbours[i], expected) && data != expected)
+      error($sformatf("offset %h beside AGE_CMD reads %h, expected %h", neighbours[i], data, expected));
+    csr_expect(CSR_AGE_CMD, 0, $sformatf("AGE_CMD after a write of ones to %h", neighbours[i]));
+  end
+  csr_write(CSR_TABLE_CTRL, 0);
+  csr_write(CSR_AGE_CMD, 32'hFFFF_FFFE);
+  csr_expect(CSR_AGE_CMD, 0, "AGE_CMD after writing every bit but AGE_NOW");
+  csr_write(CSR_AGE_CMD, 32'h0000_0000);
+  csr_expect(CSR_AGE_CMD, 0, "AGE_CMD after writing 0");
+  check_registers("AGE_CMD read-back");
+
+  wait_cycles(200);
+  csr_write(CSR_AGE_CMD, 32'h0000_0001);
+  csr_expect(CSR_AGE_CMD, 1, "AGE_CMD after a request with the core idle");
+  csr_write(CSR_AGE_CMD, 32'h0000_0000);
+  csr_expect(CSR_AGE_CMD, 1, "AGE_CMD after a write of 0 with a request pending");
+  csr_write(CSR_AGE_CMD, 32'hFFFF_FFFE);
+  csr_expect(CSR_AGE_CMD, 1, "AGE_CMD after writing every bit but AGE_NOW with a request pending");
+  wait_cycles(1000);
+  csr_expect(CSR_AGE_CMD, 1, "AGE_CMD with the core idle for 1000 cycles");
+  csr_expect(CSR_SWEEPS, 0, "SWEEPS with a request and no block");
+  csr_expect(CSR_CTRL, 7, "CTRL after writes to AGE_CMD");
+  csr_expect(CSR_TABLE_CTRL, TABLE_CTRL_REVISION, "TABLE_CTRL after writes to AGE_CMD");
+endtask
+
+// The block after a request starts the sweep whatever AGE_EN says; AGE_CMD reads 0 once it has started, and
+// the next blocks start none
+task automatic age_next_block(bit [2:0] ctrl, string where);
+  bit [31:0] status;
+  bit [31:0] sweeps = sb.sweeps;
+  csr_write(CSR_CTRL, 32'(ctrl));
+  if (!sb.age_now) csr_write(CSR_AGE_CMD, 1);
+  csr_expect(CSR_AGE_CMD, 1, $sformatf("%s: AGE_CMD before the block", where));
+  raise(AGE_ROW, 0);
+  if (sb.sweeps != sweeps + 1) error($sformatf("%s: the model shows no sweep after the block", where));
+
+  // a sweep takes about 512 cycles, so both reads fall inside it
+  csr_expect(CSR_AGE_CMD, 0, $sformatf("%s: AGE_CMD once the sweep started", where));
+  csr_read(CSR_STATUS, status);
+  if (!status[24]) error($sformatf("%s: STATUS %h shows no sweep after the block", where, status));
+  age_settle(where);
+  for (int i = 0; i < 3; i++) raise(AGE_ROW, i % 2);
+  age_settle($sformatf("%s, three blocks later", where));
+  if (sb.sweeps != sweeps + 1) error($sformatf("%s: the model shows more than one sweep", where));
+endtask
+
+// With TRAIN_EN clear no block trains, so the request waits for the first block after it is set again
+task automatic age_training_off();
+  bit [31:0] sweeps = sb.sweeps;
+  csr_write(CSR_CTRL, 32'h6);
+  csr_write(CSR_AGE_CMD, 1);
+  for (int i = 0; i < 3; i++) raise(AGE_ROW, i % 2);
+  age_settle("request with training off");
+  if (sb.sweeps != sweeps || !sb.age_now) error("request with training off: the model swept");
+  csr_write(CSR_CTRL, 32'h7);
+  csr_expect(CSR_AGE_CMD, 1, "AGE_CMD once training is on again");
+  raise(AGE_ROW, 1);
+  age_settle("request once training is on again");
+  if (sb.sweeps != sweeps + 1) error("request once training is on again: the model shows no sweep");
+endtask
+
+// The requested sweep restarts the aging count, so the periodic sweep comes a full period after it. That
+// sweep starts as block N issues, N+1 is decoded and waits through it, and the request is written while it
+// runs. N+1 must take the request, so the entry that N+2 allocates into is aged to useful 0 first.
+task automatic age_restart_and_periodic();
+  btq_block blocks [$];
+  bit [31:0] data;
+  bit [31:0] status;
+  bit [31:0] sweeps;
+  bit slverr;
+  bit completed;
+  bit [7:0] id;
+  bit [7:0] first;
+  int count;
+
+  csr_write(CSR_AGING_PERIOD, 4096);
+  for (int i = 0; i < 8; i++) raise(AGE_ROW, i % 2);
+  count = sb.age_count;
+  csr_write(CSR_AGE_CMD, 1);
+  raise(AGE_ROW, 0);
+  age_settle("request in mid-period");
+  if (sb.age_count != 0) error("request in mid-period: the model's count did not restart");
+
+  // entry E at useful 2, then blocks up to one short of the period
+  write_block(alloc_block(age_address(), AGE_ENTRY_TABLE, AGE_ENTRY_GROUP, AGE_ENTRY_ROW, 11'h155), id);
+  wait_cycles(RECORD_GAP);
+  close_block(id, 4 * AGE_ENTRY_GROUP + 1, 1, 1, 1);
+  for (int i = 0; i < 2; i++) begin
+    btq_block block = table_block(age_address(), AGE_ENTRY_GROUP, AGE_ENTRY_TABLE, AGE_ENTRY_ROW, 11'h155, 0, 0);
+    write_block(block, id);
+    wait_cycles(RECORD_GAP);
+    close_block(id, 4 * AGE_ENTRY_GROUP + 1, 1, 1, 0);
+  end
+  if (age_useful(AGE_ENTRY_TABLE, AGE_ENTRY_ROW, AGE_ENTRY_GROUP) != 2) error("periodic sweep setup: entry E is not at useful 2");
+  while (sb.age_count + blocks.size() < 4095) blocks.push_back(simple_block(age_address()));
+  stream_blocks(blocks, 6, "blocks of one period");
+  age_settle($sformatf("%0d blocks after a request at count %0d", sb.age_count, count));
+
+  // N, N+1 and N+2 written; N and N+1 close back to back
+  sweeps = sb.sweeps;
+  first = sb.tail;
+  write_block(simple_block(age_address()), id);
+  write_block(simple_block(age_address()), id);
+  write_block(alloc_block(age_address(), AGE_ENTRY_TABLE, AGE_ENTRY_GROUP, AGE_ENTRY_ROW, 11'h2AA), id);
+  wait_cycles(RECORD_GAP);
+  close_block(first);
+  if (sb.sweeps != sweeps + 1) error("periodic sweep: the model shows no sweep after block N");
+
+  // The request is written after N+1 closes and before it issues, so the scoreboard takes it ahead of N+1
+  sb.age_now = 1;
+  close_block(8'(first + 8'd1));
+  csr_read(CSR_STATUS, status);
+  apb_transfer(1, CSR_AGE_CMD, 1, 0, data, slverr, completed);
+  if (!completed || slverr) error($sformatf("request during a periodic sweep: completed %0b PSLVERR %0b", completed, slverr));
+  csr_expect(CSR_AGE_CMD, 1, "AGE_CMD while N+1 waits through the periodic sweep");
+  if (!status[24]) error($sformatf("request during a periodic sweep: STATUS %h before it shows no sweep", status));
+  csr_read(CSR_STATUS, status);
+  if (!status[24]) error($sformatf("request during a periodic sweep: STATUS %h after it shows no sweep", status));
+  csr_expect(CSR_SWEEPS, sweeps, "SWEEPS while the periodic sweep runs");
+  close_block(8'(first + 8'd2), 4 * AGE_ENTRY_GROUP + 1, 1, 1, 1);
+  if (sb.tagged_rows[AGE_ENTRY_TABLE][AGE_ENTRY_ROW][16 * AGE_ENTRY_GROUP + 5 +: 11] != 11'h2AA)
+    error("request during a periodic sweep: the model did not allocate into entry E");
+  age_settle("request during a periodic sweep");
+  check_registers("request during a periodic sweep");
+endtask
+
+// A block due for the period with a request pending starts one sweep, which clears the request
+task automatic age_due_for_both();
+  btq_block blocks [$];
+  bit [31:0] sweeps;
+  while (sb.age_count + blocks.size() < 4095) blocks.push_back(simple_block(age_address()));
+  stream_blocks(blocks, 6, "blocks up to the period");
+  age_settle("blocks up to the period");
+  sweeps = sb.sweeps;
+  csr_write(CSR_AGE_CMD, 1);
+  raise(AGE_ROW, 1);
+  if (sb.sweeps != sweeps + 1 || sb.age_now) error("block due for both: the model shows no sweep or keeps the request");
+  csr_expect(CSR_AGE_CMD, 0, "AGE_CMD once the sweep of a block due for both started");
+  age_settle("block due for both");
+  for (int i = 0; i < 3; i++) raise(AGE_ROW, i % 2);
+  age_settle("three blocks after a block due for both");
+  csr_write(CSR_AGING_PERIOD, 65536);
+  check_tables("block due for both");
+endtask
+
+// The APB access starts on an apb_clk falling edge at one phase of clk, so that it reaches the core domain
+// in the same clk cycle, counted from that edge, in every trial. The first edge whose nearby apb_clk edges
+// all keep clear of clk edges sets the phase.
+function automatic bit apb_edges_clear(real phase);
+  real half = period_ns / 2.0;
+  for (int m = 0; m < 10; m++) begin
+    real edge_time = phase + 5.0 * m;
+    real offset = edge_time - half * $floor(edge_time / half);
+    if (offset < 0.1 || offset > half - 0.1) return 0;
+  end
+  return 1;
+endfunction
+
+task automatic apb_align();
+  forever begin
+    real phase;
+    @(negedge apb_clk);
+    phase = $realtime - period_ns * $floor($realtime / period_ns);
+    if (start_phase < 0.0 && apb_edges_clear(phase)) start_phase = phase;
+    if (start_phase >= 0.0 && phase > start_phase - 0.04 && phase < start_phase + 0.04) return;
+  end
+endtask
+
+// One trial: X's closing record follows an aligned APB access by delay cycles.
+//   request: AGE_NOW clear, a write of 1; outcome 1 when the sweep followed X, so the write landed before X issued
+//   status:  AGE_NOW set, a read of STATUS; outcome 1 when it saw the sweep running
+//   repeat:  AGE_NOW set, a write of 1; outcome 1 when a further sweep is pending after X's
+// The scoreboard takes the expected outcome where it is known (0 or 1), else the one seen (-1). Any pending
+// request is then served by one more block.
+task automatic start_trial(int kind, int delay, int expected, output bit outcome);
+  string names [3] = '{"request", "status", "repeat"};
+  bit taken;
+  btq_step closing;
+  bit [31:0] data;
+  bit slverr;
+  bit completed;
+  bit [7:0] id;
+  write_block(raise_block(AGE_ROW, 0), id);
+  wait_cycles(RECORD_GAP);
+  raise_records(id, 0);
+  csr_write(CSR_AGE_CMD, kind == TRIAL_REQUEST ? 0 : 1);
+  wait_cycles(40);
+  closing = records_step(record(id, 15, 0, 0, 0, 1));
+  apb_align();
+  fork
+    apb_transfer(kind != TRIAL_STATUS, kind == TRIAL_STATUS ? CSR_STATUS : CSR_AGE_CMD, 1, 1, data, slverr, completed);
+    begin
+      repeat (delay) @(cycle_end);
+      script.push_back(closing);
+    end
+  join
+  wait_script("trial block");
+  if (!completed || slverr) error($sformatf("trial access: completed %0b PSLVERR %0b", completed, slverr));
+  if (kind == TRIAL_STATUS) begin
+    outcome = data[24];
+  end else begin
+    wait_cycles(16);
+    csr_read(CSR_AGE_CMD, data);
+    outcome = kind == TRIAL_REQUEST ? !data[0] : data[0];
+  end
+
+  $display("age_cmd: %s trial at delay %0d, outcome %0d", names[kind], delay, outcome);
+
+  // X has trained in the scoreboard already, so a sweep that followed it is applied now
+  taken = expected < 0 ? outcome : expected != 0;
+  if (kind == TRIAL_REQUEST && taken) begin
+    sb.sweep();
+    sb.age_count = 0;
+  end
+  if ((kind == TRIAL_REQUEST && !taken) || (kind == TRIAL_REPEAT && taken)) void'(sb.csr_write(CSR_AGE_CMD, 1));
+  if (sb.age_now) raise(AGE_ROW, 1);
+  age_settle($sformatf("%s trial at delay %0d", names[kind], delay));
+endtask
+
+// A write of 1 in the cycle that a sweep starts wins over the clear. The delays at which the request lands
+// before X issues are searched for the last one at which it does not; there the write reaches the core in
+// X's issue cycle, which a read at the same delay confirms by not yet seeing the sweep.
+task automatic age_start_cycle();
+  int low = 0;
+  int high = 48;
+  bit outcome;
+  age_seed(AGE_ROW);
+  start_trial(TRIAL_REQUEST, low, -1, outcome);
+  if (outcome) error($sformatf("start cycle: the sweep followed X with its closing record %0d cycles after the write", low));
+  start_trial(TRIAL_REQUEST, high, -1, outcome);
+  if (!outcome) error($sformatf("start cycle: no sweep followed X with its closing record %0d cycles after the write", high));
+  while (high - low > 1) begin
+    int middle = (low + high) / 2;
+    start_trial(TRIAL_REQUEST, middle, -1, outcome);
+    if (outcome) high = middle;
+    else low = middle;
+  end
+  $display("age_cmd: the write reaches the core domain in X's issue cycle with X closed %0d cycles after the access starts", low);
+  start_trial(TRIAL_STATUS, low, 0, outcome);
+  if (outcome) error($sformatf("start cycle: the read at delay %0d saw the sweep running, so the access misses X's issue cycle", low));
+  start_trial(TRIAL_REPEAT, low, 1, outcome);
+  if (!outcome) error("start cycle: a write of 1 in the cycle the sweep started left no further sweep");
+  start_trial(TRIAL_REPEAT, high, 0, outcome);
+  if (outcome) error("start cycle: a write of 1 before the sweep started, with AGE_NOW set, left a further sweep");
+  check_registers("writes around the start of a sweep");
+  check_tables("writes around the start of a sweep");
+endtask
+
+// An APB reset alone keeps the request
+task automatic age_apb_reset();
+  bit [31:0] data;
+  bit slverr;
+  bit completed;
+  bit [31:0] sweeps = sb.sweeps;
+  csr_write(CSR_AGE_CMD, 1);
+  @(negedge apb_clk);
+  apb_rst_n = 1'b0;
+  repeat (4) @(negedge apb_clk);
+  apb_rst_n = 1'b1;
+  apb_transfer(0, CSR_AGE_CMD, 0, 1, data, slverr, completed);
+  if (!completed || slverr || data != 1)
+    error($sformatf("AGE_CMD in the first cycle after an APB reset: completed %0b PSLVERR %0b data %h, expected 1",
+                    completed, slverr, data));
+  check_registers("APB reset with a request pending");
+  raise(AGE_ROW, 0);
+  age_settle("request kept through an APB reset");
+  if (sb.sweeps != sweeps + 1) error("request kept through an APB reset: the model shows no sweep");
+endtask
+
+// A core reset alone clears it
+task automatic age_core_reset();
+  csr_write(CSR_AGE_CMD, 1);
+  @(negedge apb_clk);
+  rst_n = 1'b0;
+  wait_cycles(10);
+  @(negedge apb_clk);
+  rst_n = 1'b1;
+  wait_core_ready();
+  repeat (4) @(negedge apb_clk);
+  csr_expect(CSR_AGE_CMD, 0, "AGE_CMD after a core reset with a request pending");
+  age_seed(AGE_ROW);
+  age_settle("blocks after a core reset");
+  if (sb.sweeps != 0) error("blocks after a core reset: the model swept");
+  check_registers("after a core reset with a request pending");
+  check_tables("after a core reset with a request pending");
+endtask
+
+task automatic test_age_cmd();
+  boot();
+  age_seed(AGE_ROW);
+  age_register();
+  age_next_block(3'h7, "request with AGE_EN set");
+  age_next_block(3'h3, "request with AGE_EN clear");
+  csr_write(CSR_CTRL, 32'h7);
+  age_training_off();
+  age_restart_and_periodic();
+  age_due_for_both();
+  age_start_cycle();
+  age_apb_reset();
+  age_core_reset();
+endtask
