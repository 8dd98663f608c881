// Runs of tb_oder_btq, selected by +test=NAME

localparam int WORKLOAD_WARMUP = 2000;

task automatic run_test();
  case (test_name)
    "workload": test_workload();
    "core_reset": test_core_reset();
    "apb_reset": test_apb_reset();
    "ordering": test_ordering();
    "queue": test_queue();
    "redirect": test_redirect();
    "registers": test_registers();
    "random": test_random();
    default: error($sformatf("unknown run %s", test_name));
  endcase
endtask

// Block builders for the directed runs
function automatic btq_block simple_block(bit [47:0] address, bit [15:0] mask = 0);
  btq_block block = new();
  block.pc = address[47:5];
  block.mask = mask;
  block.hist = 12'(address[16:5] ^ 12'h5A5);
  for (int t = 1; t <= TABLES; t++) begin
    block.idx[t] = 9'(address[13:5] + 9'(t));
    block.tag[t] = 11'(address[26:16] ^ 11'(t));
  end
  return block;
endfunction

// A block whose group g is provided by table prov at one row and tag in every table
function automatic btq_block table_block(bit [47:0] address, int g, int prov, bit [8:0] idx, bit [10:0] tag, int ctr = 0,
                               bit altdir = 0, bit [27:0] uzero = 0);
  btq_block block = simple_block(address);
  for (int t = 1; t <= TABLES; t++) begin
    block.idx[t] = idx;
    block.tag[t] = tag;
  end
  block.set_group(g, prov, 0, ctr, int'(altdir));
  block.uzero = uzero;
  return block;
endfunction

function automatic btq_record record(bit [7:0] id, int slot, bit branch, bit taken, bit mispredict, bit close);
  btq_record item = new(id, slot, branch, taken, mispredict, close);
  return item;
endfunction

task automatic push_steps(btq_step steps [$]);
  foreach (steps[i]) script.push_back(steps[i]);
endtask

task automatic wait_script(string where);
  int waited = 0;
  while (script.size() > 0 || ret_script.size() > 0) begin
    @(cycle_end);
    waited++;
    if (waited == 10000) begin
      error($sformatf("%s: scripted traffic stalled with md_ready %b ret_ready %b, %0d live", where, s_md_ready,
                      s_ret_ready, sb.live_count()));
      finish();
    end
  end
endtask

// Allocate group g of row idx with tag in a tagged table; returns the table the LFSR picked
task automatic allocate_entry(bit [47:0] address, int g, bit [8:0] idx, bit [10:0] tag, output int table_picked);
  bit [7:0] id;
  btq_block block = table_block(address, g, 0, idx, tag, 0, 0, 28'hFFF_FFFF);
  write_block(block, id);
  wait_cycles(RECORD_GAP);
  close_block(id, 4 * g + 1, 1, 1, 1);
  table_picked = sb.last_alloc_table;
endtask

// Stream of writes with records closing each block a few cycles behind
task automatic stream_blocks(btq_block blocks [$], int lag, string where);
  btq_step steps [$];
  bit [7:0] first = sb.tail;
  for (int i = 0; i < blocks.size() + lag; i++) begin
    btq_step step = new();
    if (i < blocks.size()) step.write = blocks[i];
    if (i >= lag) step.records.push_back(record(8'(first + 8'(i - lag)), 15, 0, 0, 0, 1));
    steps.push_back(step);
  end
  push_steps(steps);
  wait_script(where);
endtask

// Read SWEEPS back to back until it moves on
task automatic wait_sweep(output bit [31:0] sweeps);
  bit [31:0] first;
  csr_read(CSR_SWEEPS, first);
  sweeps = first;
  for (int poll = 0; poll < 2000 && sweeps == first; poll++) csr_read(CSR_SWEEPS, sweeps);
  if (sweeps == first) error("workload: no aging sweep started");
endtask

// Workload: the closed-loop front end, with aging sweeps inside the measured window
task automatic test_workload();
  bit [31:0] trained_start;
  bit [31:0] trained_end;
  bit [31:0] sweeps_start;
  bit [31:0] sweeps_end;
  longint cycle_start;
  longint cycle_end_window;
  longint writes_start;
  longint mispredicts_start;
  longint md_stall_start;
  longint ret_stall_start;
  longint write_idle_start;
  longint redirects_start;
  int waited = 0;
  boot();
  csr_write(CSR_AGING_PERIOD, 1000);
  csr_expect(CSR_AGING_PERIOD, 4096, "AGING_PERIOD after a write below the floor");
  workload_on = 1;
  fetch_on = 1;
  wait_cycles(WORKLOAD_WARMUP);

  // The window runs from the start of one sweep to the start of the second sweep after it, so that it holds
  // whole aging periods: every block of the period and the sweep that the period ends with.
  wait_sweep(sweeps_start);
  cycle_start = cycle;
  csr_read(CSR_TRAINED, trained_start);
  writes_start = writes_seen;
  mispredicts_start = mispredicted_blocks;
  md_stall_start = md_stall_cycles;
  ret_stall_start = ret_stall_cycles;
  write_idle_start = write_idle_cycles;
  redirects_start = redirects_seen;
  begin
    bit [31:0] status;
    longint sweep_start = cycle;
    csr_read(CSR_STATUS, status);
    while (status[24] && cycle - sweep_start < 10000) csr_read(CSR_STATUS, status);
    $display("workload: STATUS showed the sweep active for about %0d cycles after SWEEPS moved on", cycle - sweep_start);
  end
  wait_sweep(sweeps_end);
  wait_sweep(sweeps_end);
  cycle_end_window = cycle;
  csr_read(CSR_TRAINED, trained_end);

  $display("FIGURE trained_blocks %0d", trained_end - trained_start);
  $display("FIGURE train_cycles %0d", cycle_end_window - cycle_start);
  $display("workload window: %0.4f blocks a cycle, %0d sweeps, %0d writes, %0d mispredicted blocks",
           real'(trained_end - trained_start) / real'(cycle_end_window - cycle_start), sweeps_end - sweeps_start,
           writes_seen - writes_start, mispredicted_blocks - mispredicts_start);
  $display("workload window: %0d redirects, %0d cycles with a write refused, %0d with no write, %0d with ret_ready low",
           redirects_seen - redirects_start, md_stall_cycles - md_stall_start, write_idle_cycles - write_idle_start,
           ret_stall_cycles - ret_stall_start);

  fetch_on = 0;
  while (!workload_idle()) begin
    @(cycle_end);
    waited++;
    if (waited == 20000) begin
      error("workload never drained");
      break;
    end
  end
  quiesce("workload end");
  check_tables("workload");
  $display("FIGURE cycles %0d", cycle);
endtask

// Random traffic with quiet points that compare registers and place the rarer redirects and enable changes
task automatic test_random();
  int segments = 8;
  boot();
  if (seed % 2 == 1) csr_write(CSR_AGING_PERIOD, 4096);
  else random_upper_pool = 4;
  random_on = 1;
  pred_mode = PRED_RANDOM;
  for (int segment = 0; segment < segments; segment++) begin
    int action;
    bit [2:0] ctrl;
    action = prng.below(6);
    traffic_hold = 0;
    wait_cycles(1200);
    quiesce($sformatf("random segment %0d", segment));
    if (sb.ctrl[1:0] != 2'b11) csr_write(CSR_CTRL, {29'd0, sb.ctrl[2], 2'b11});
    ctrl = sb.ctrl;
    case (action)
      0: run_step(redirect_step(8'(sb.head - 8'd1 - 8'(prng.below(20)))));
      1: run_step(redirect_step(8'(sb.tail + 8'(prng.below(QUEUE_DEPTH - sb.live_count())))));
      2: csr_write(CSR_CTRL, {29'd0, ctrl[2], ctrl[1], !ctrl[0]});
      3: csr_write(CSR_CTRL, {29'd0, ctrl[2], !ctrl[1], ctrl[0]});
      4: run_step(redirect_step(8'(sb.head + 8'(prng.below(sb.live_count() + 1)))));
      default: ;
    endcase
  end
  csr_write(CSR_CTRL, {29'd0, sb.ctrl[2], 2'b11});
  traffic_hold = 0;
  wait_cycles(800);
  drain_random("random end");
  check_tables("random");
endtask

// Core reset alone: predictions through clearing, APB refused in reset and clearing, access in flight abandoned
task automatic clearing_accesses();
  csr_refused(0, CSR_CTRL, 0, 1, "in the first APB cycle after the core reset ended");
  csr_refused(1, CSR_AGING_PERIOD, 32'h0000_5555, 0, "while the core clears its tables");
  while (!core_seen_ready && cycle - release_cycle < CLEAR_CYCLES - 40)
    csr_refused(0, CSR_STATUS, 0, 0, "while the core clears its tables");
endtask

// A write and a stray record wait from the first cycle after the reset; the write must wait for md_ready
task automatic release_core();
  btq_step write = write_step(simple_block(48'h0000_4000_0020));
  btq_step stray = records_step(record(8'h40, 3, 1, 1, 0, 1));
  write.wait_ready = 0;
  write.early = 1;
  stray.early = 1;
  @(negedge apb_clk);
  rst_n = 1'b1;
  script.push_back(write);
  ret_script.push_back(stray);
  clearing_accesses();
  wait_core_ready();
  $display("core ready %0d cycles after the reset ended", ready_cycle - release_cycle);
  wait_script("first write after reset");
  if (write.cycle != ready_cycle) error($sformatf("first write accepted in cycle %0d, md_ready rose in %0d", write.cycle, ready_cycle));
  wait_cycles(RECORD_GAP);
  close_block(write.write_id);
endtask

task automatic test_core_reset();
  bit [31:0] data;
  bit slverr;
  bit completed;

  // boot with predictions every cycle from reset through clearing
  pred_mode = PRED_RANDOM;
  pred_early = 1;
  rst_n = 1'b0;
  apb_rst_n = 1'b0;
  repeat (12) @(negedge apb_clk);
  apb_rst_n = 1'b1;
  repeat (2) @(negedge apb_clk);
  csr_refused(0, CSR_ID, 0, 0, "while the core is in reset");
  release_core();
  check_registers("after the first reset");

  // mid-traffic reset with a write arriving as the reset falls
  random_on = 1;
  wait_cycles(2500);
  @(negedge apb_clk);
  fork
    apb_transfer(1, CSR_AGING_PERIOD, 32'h0000_7000, 1, data, slverr, completed);
    begin
      #1.5;
      rst_n = 1'b0;
    end
  join
  if (!completed || !slverr) error($sformatf("write in flight at a core reset: completed %0b PSLVERR %0b", completed, slverr));
  csr_refused(0, CSR_STATUS, 0, 0, "while the core is in reset");
  csr_refused(1, CSR_CTRL, 0, 0, "while the core is in reset");
  wait_cycles(10);
  traffic_hold = 1;
  release_core();
  csr_expect(CSR_AGING_PERIOD, 65536, "AGING_PERIOD after a core reset abandoned a write to it");
  csr_expect(CSR_CTRL, 7, "CTRL after a core reset abandoned a write to it");
  check_registers("after a mid-traffic core reset");
  traffic_hold = 0;

  // mid-traffic reset with a write well under way
  wait_cycles(2500);
  fork
    apb_transfer(1, CSR_CTRL, 32'h0000_0001, 0, data, slverr, completed);
    begin
      repeat (2) @(negedge apb_clk);
      #2.0;
      rst_n = 1'b0;
    end
  join
  if (!completed) error("write under way at a core reset never completed");
  wait_cycles(30);
  traffic_hold = 1;
  release_core();
  csr_expect(CSR_CTRL, 7, "CTRL after a core reset during a write to it");
  check_registers("after a second mid-traffic core reset");
  traffic_hold = 0;
  wait_cycles(2500);
  drain_random("core reset end");
  check_tables("core reset");

  acknowledge_sweep();
endtask

// Core reset alone at each spacing after the core side acknowledges an APB access. The access must
// complete with the value read before the reset and no error, or with PSLVERR and data 0.
localparam int ACK_SPACINGS = 25;
localparam int ACK_RESET_LENGTHS [5] = '{3, 5, 9, 12, 20};

// An access started at a falling apb_clk edge raises the request 25 ns later. The core side starts it
// on the second clk edge after that and raises the acknowledge on the third. A clk edge that falls on
// the request edge itself does not count, because the synchronizer still takes the old level there.
task automatic reset_after_acknowledge(bit write, int spacing, int length, inout int refused);
  bit [31:0] data;
  bit slverr;
  bit completed;
  realtime request_time;
  bit [31:0] expected = 0;
  bit [11:0] addr = write ? CSR_AGING_PERIOD : CSR_TRAINED;
  string kind = write ? "write" : "read";
  string what = $sformatf("%s, core reset %0d cycles after the acknowledge for %0d cycles", kind, spacing, length);

  // a few trained blocks, so that TRAINED differs from its reset value
  if (!write) begin
    btq_block blocks [$];
    for (int i = 0; i <= (spacing + length) % 4; i++) blocks.push_back(simple_block(48'h0000_4000_9000 + 48'(32 * i)));
    stream_blocks(blocks, 2, what);
    wait_cycles(40);
    expected = sb.trained;
  end

  @(negedge apb_clk);
  request_time = $realtime + 25.0;
  fork
    apb_transfer(write, addr, 32'h0000_8000 + 32'(16 * spacing + length), 1, data, slverr, completed);
    begin
      int edges = 0;
      while (edges < 3) begin
        @(cycle_end);
        if ($realtime - period_ns / 2.0 > request_time + 0.001) edges++;
      end
      repeat (spacing - 1) @(cycle_end);
      rst_n = 1'b0;
      repeat (length) @(cycle_end);
      rst_n = 1'b1;
    end
  join
  wait_core_ready();
  wait_cycles(40);

  if (!completed) error($sformatf("%s: the access never completed", what));
  else if (slverr) refused++;
  if (completed && (slverr || write) && data != 0)
    error($sformatf("%s: completed with PSLVERR %0b and data %h", what, slverr, data));
  if (completed && !slverr && !write && data != expected)
    error($sformatf("%s: completed without PSLVERR with data %h, TRAINED was %h", what, data, expected));
endtask

task automatic acknowledge_sweep();
  random_on = 0;
  pred_mode = PRED_OFF;
  for (int write = 0; write < 2; write++) begin
    int refused = 0;
    string kinds = write ? "writes" : "reads";
    foreach (ACK_RESET_LENGTHS[i]) begin
      for (int spacing = 1; spacing <= ACK_SPACINGS; spacing++)
        reset_after_acknowledge(write, spacing, ACK_RESET_LENGTHS[i], refused);
      check_registers($sformatf("after core resets of %0d cycles during APB %s", ACK_RESET_LENGTHS[i], kinds));
    end
    $display("core reset after the acknowledge: %0d of %0d %s completed with PSLVERR", refused,
             ACK_SPACINGS * $size(ACK_RESET_LENGTHS), kinds);
  end
endtask

// APB reset alone: the core keeps running, an access in flight is abandoned and never replayed
task automatic test_apb_reset();
  bit [31:0] data;
  bit slverr;
  bit completed;
  boot();
  random_on = 1;
  pred_mode = PRED_RANDOM;
  csr_write(CSR_AGING_PERIOD, 32'h9000);
  wait_cycles(1500);

  @(negedge apb_clk);
  fork
    apb_transfer(1, CSR_AGING_PERIOD, 32'hA000, 1, data, slverr, completed);
    begin
      @(negedge apb_clk);
      #1.0;
      apb_rst_n = 1'b0;
    end
  join
  repeat (6) @(negedge apb_clk);
  apb_rst_n = 1'b1;
  apb_transfer(0, CSR_AGING_PERIOD, 0, 1, data, slverr, completed);
  if (!completed || slverr) error($sformatf("first access after an APB reset: completed %0b PSLVERR %0b", completed, slverr));
  else if (data == 32'hA000) void'(sb.csr_write(CSR_AGING_PERIOD, 32'hA000));
  else if (data != 32'h9000) error($sformatf("AGING_PERIOD reads %h after an APB reset, expected 9000 or a000", data));
  csr_write(CSR_AGING_PERIOD, 32'h6000);
  csr_expect(CSR_AGING_PERIOD, 32'h6000, "AGING_PERIOD written after an APB reset");
  wait_cycles(300);
  csr_expect(CSR_AGING_PERIOD, 32'h6000, "AGING_PERIOD later (an abandoned write must not be replayed)");

  // APB reset with a read in flight, then idle, each followed by an access in the first cycle
  traffic_hold = 0;
  wait_cycles(1000);
  @(negedge apb_clk);
  fork
    apb_transfer(0, CSR_STATUS, 0, 1, data, slverr, completed);
    begin
      repeat (2) @(negedge apb_clk);
      #1.0;
      apb_rst_n = 1'b0;
    end
  join
  repeat (4) @(negedge apb_clk);
  apb_rst_n = 1'b1;
  apb_transfer(1, CSR_CTRL, 32'h7, 1, data, slverr, completed);
  if (!completed || slverr) error("write in the first cycle after an APB reset failed");
  wait_cycles(1000);
  @(negedge apb_clk);
  apb_rst_n = 1'b0;
  repeat (3) @(negedge apb_clk);
  apb_rst_n = 1'b1;
  quiesce("after APB resets");
  traffic_hold = 0;
  wait_cycles(1000);
  drain_random("APB reset end");
  check_tables("APB reset");
endtask

// Ordering cases where requests meet on one row, entry or port
task automatic test_ordering();
  int table_picked;
  bit [7:0] id;
  bit [7:0] first;
  btq_block blocks [$];
  btq_step steps [$];
  btq_step step;
  bit [47:0] address = 48'h0000_4000_0840;
  bit [8:0] row = 9'h0A5;
  bit [10:0] tag = 11'h2B3;
  boot();

  // R2: a mispredicted branch outside the mask after a not-taken masked branch allocates for its group
  begin
    btq_block block = simple_block(48'h0000_4000_1000, 16'h0004);
    block.uzero = 28'hFFF_FFFF;
    write_block(block, id);
  end
  wait_cycles(RECORD_GAP);
  steps.delete();
  steps.push_back(records_step(record(id, 2, 1, 0, 0, 0)));
  steps.push_back(records_step(record(id, 6, 1, 1, 1, 1)));
  run_steps(steps);
  if (sb.allocs != 1) error("the branch outside the mask did not allocate in the model");

  // Prediction and update to one row in one cycle, and back-to-back updates to one row (R1)
  allocate_entry(address, 1, row, tag, table_picked);
  $display("ordering: group 1 of row %h allocated in table %0d", row, table_picked);
  pred_fixed_idx = row;
  pred_fixed_base = {address[6], address[13:7]};
  pred_bank_share = 100;
  pred_mode = PRED_ROW;
  blocks.delete();
  for (int i = 0; i < 48; i++) begin
    btq_block block = table_block(address + 48'(32 * (i % 2)), 1, table_picked, row, tag, i % 8, i % 3 == 0);
    block.set_group(0, 0, 0, 0, 0);
    blocks.push_back(block);
  end
  first = sb.tail;
  steps.delete();
  foreach (blocks[i]) steps.push_back(write_step(blocks[i]));
  steps.push_back(idle_step(RECORD_GAP));
  for (int i = 0; i < 48; i += 2) begin
    step = new();
    step.records.push_back(record(8'(first + 8'(i)), 5, 1, i % 5 != 0, 0, 0));
    step.records.push_back(record(8'(first + 8'(i)), 1, 1, i % 3 != 0, 0, 1));
    steps.push_back(step);
    steps.push_back(records_step(record(8'(first + 8'(i + 1)), 6, 1, i % 4 == 0, 0, 1),
                                 record(8'(first + 8'(i + 1)), 15, 0, 0, 0, 0)));
  end
  push_steps(steps);
  wait_cycles(300);
  pred_bank = row[8];
  pred_bank_share = 90;
  pred_mode = PRED_BANK;
  wait_cycles(300);
  pred_mode = PRED_RANDOM;
  wait_script("back-to-back updates");
  quiesce("back-to-back updates");

  // Redirect and write in one cycle: a live redirect squashes the write, an ignored one keeps it
  blocks.delete();
  for (int i = 0; i < 6; i++) blocks.push_back(simple_block(48'h0000_4000_2000 + 48'(32 * i)));
  first = sb.tail;
  steps.delete();
  foreach (blocks[i]) steps.push_back(write_step(blocks[i]));
  step = write_step(simple_block(48'h0000_4000_3000));
  step.redirect = 1;
  step.redirect_id = 8'(first + 8'd2);
  steps.push_back(step);
  steps.push_back(write_step(simple_block(48'h0000_4000_3020)));
  step = write_step(simple_block(48'h0000_4000_3040));
  step.redirect = 1;
  step.redirect_id = 8'(first + 8'd40);
  steps.push_back(step);
  run_steps(steps);
  if (sb.tail != 8'(first + 8'd5)) error("redirect and write in one cycle: queue tail not as specified");

  // Redirect naming an entry being read ahead or paired, with records in the same cycle
  ret_script.push_back(records_step(record(8'(sb.tail - 8'd1), 15, 0, 0, 0, 1)));
  wait_script("closing the redirected entries");
  blocks.delete();
  for (int i = 0; i < 10; i++) blocks.push_back(simple_block(48'h0000_4000_4000 + 48'(32 * i), 16'h0101));
  first = sb.tail;
  foreach (blocks[i]) write_block(blocks[i], id);
  wait_cycles(RECORD_GAP + 8);
  steps.delete();
  step = records_step(record(first, 0, 1, 0, 0, 0));
  step.redirect = 1;
  step.redirect_id = 8'(first + 8'd1);
  steps.push_back(step);
  steps.push_back(records_step(record(8'(first + 8'd1), 0, 1, 1, 1, 0)));
  step = records_step(record(8'(first + 8'd1), 8, 1, 1, 0, 0), record(8'(first + 8'd2), 8, 1, 0, 0, 1));
  step.redirect = 1;
  step.redirect_id = 8'(first + 8'd1);
  steps.push_back(step);
  steps.push_back(records_step(record(first, 15, 0, 0, 0, 1), record(8'(first + 8'd1), 15, 0, 0, 0, 1)));
  run_steps(steps);
  if (sb.live_count() != 0) error("paired redirect case left entries live in the model");

  // Records of non-live entries: released, squashed in the same cycle, unwritten
  blocks.delete();
  for (int i = 0; i < 4; i++) blocks.push_back(simple_block(48'h0000_4000_5000 + 48'(32 * i)));
  foreach (blocks[i]) write_block(blocks[i], id);
  first = sb.head;
  wait_cycles(RECORD_GAP);
  steps.delete();
  steps.push_back(records_step(record(first, 15, 0, 0, 0, 1), record(first, 3, 1, 1, 0, 0)));
  steps.push_back(records_step(record(first, 4, 1, 0, 1, 1)));
  step = records_step(record(8'(first + 8'd3), 2, 1, 1, 0, 0), record(8'(first + 8'd1), 5, 1, 1, 0, 0));
  step.redirect = 1;
  step.redirect_id = 8'(first + 8'd1);
  steps.push_back(step);
  steps.push_back(records_step(record(8'(first + 8'd60), 5, 1, 1, 0, 1)));
  steps.push_back(records_step(record(8'(first + 8'd1), 15, 0, 0, 0, 1)));
  run_steps(steps);
  quiesce("stray records");

  // A record for an entry not yet read ahead, and a closing record that skips older entries
  blocks.delete();
  for (int i = 0; i < 90; i++) blocks.push_back(simple_block(48'h0000_4000_6000 + 48'(32 * i), 16'h8001));
  first = sb.tail;
  steps.delete();
  foreach (blocks[i]) steps.push_back(write_step(blocks[i]));
  steps.push_back(idle_step(RECORD_GAP));
  steps.push_back(records_step(record(8'(first + 8'd80), 0, 1, 1, 1, 0)));
  steps.push_back(records_step(record(8'(first + 8'd80), 15, 1, 0, 0, 0), record(8'(first + 8'd84), 0, 1, 1, 0, 1)));
  for (int i = 85; i < 90; i++) steps.push_back(records_step(record(8'(first + 8'(i)), 15, 0, 0, 0, 1)));
  run_steps(steps);
  quiesce("skipped entries");

  // Two records wait for the read-ahead to reach their entry and two more for the next entry, when a
  // redirect squashes the next entry. The older pair still trains its entry, and the squashed pair
  // must neither train anything nor hold the records behind it.
  blocks.delete();
  for (int i = 0; i < 12; i++) begin
    btq_block block = simple_block(48'h0000_4000_7000 + 48'(32 * i), 16'h0022);
    block.uzero = 28'hFFF_FFFF;
    blocks.push_back(block);
  end
  first = sb.tail;
  steps.delete();
  foreach (blocks[i]) steps.push_back(write_step(blocks[i]));
  steps.push_back(idle_step(RECORD_GAP + 8));
  steps.push_back(records_step(record(8'(first + 8'd8), 1, 1, 1, 1, 0), record(8'(first + 8'd8), 5, 1, 1, 0, 0)));
  steps.push_back(records_step(record(8'(first + 8'd9), 2, 1, 0, 1, 0), record(8'(first + 8'd9), 6, 1, 1, 0, 0)));
  steps.push_back(redirect_step(8'(first + 8'd8)));
  run_steps(steps);
  close_block(8'(first + 8'd8), 9, 1, 1, 0);
  for (int i = 0; i < 4; i++) write_block(simple_block(48'h0000_4000_7400 + 48'(32 * i)), id);
  wait_cycles(RECORD_GAP);
  close_block(8'(sb.tail - 8'd1));
  quiesce("records squashed while waiting");

  // Each of the sixteen upper-PC entries shared by a second write, then read back by redirects from the
  // youngest entry down
  first = sb.tail;
  for (int i = 0; i < 32; i++) write_block(simple_block({16'h0300 + 16'(i % 16), 32'h0000_0800 + 32'(32 * (i / 16))}), id);
  wait_cycles(4);
  if (s_md_ready !== 1'b1) error("md_ready low with every upper-PC entry shared and no write waiting");
  csr_expect(CSR_STATUS, sb.status(), "STATUS with every upper-PC entry shared");
  for (int i = 31; i >= 0; i--) run_step(redirect_step(8'(first + 8'(i))));
  wait_cycles(RECORD_GAP);
  close_block(first);
  quiesce("shared upper-PC entries");

  // Sixteen upper-PC entries held, then a write that needs a seventeenth
  first = sb.tail;
  for (int i = 0; i < 16; i++) write_block(simple_block({16'h0100 + 16'(i), 32'h0000_0400}), id);
  write_block(simple_block(48'h0100_0000_0420), id);
  if (sb.upper_held() != 16) error("upper-PC test setup: model does not hold 16 entries");
  step = write_step(simple_block(48'h0200_0000_0000));
  steps.delete();
  steps.push_back(step);
  step = write_step(simple_block(48'h0100_0003_0440));
  step.wait_ready = 0;
  steps.push_back(step);
  push_steps(steps);
  wait_cycles(80);
  begin
    bit [31:0] status;
    csr_read(CSR_STATUS, status);
    if (status[20:16] != 5'd16 || status[15:8] < 8'd17 || status[15:8] > 8'd19)
      error($sformatf("STATUS %h with every upper-PC entry held, expected 16 held and 17 to 19 live", status));
  end

  // Redirects to the waiting writes, youngest first, then to the entry before them; the writes come again
  if (script.size() > 0) script.delete();
  if (sb.live_count() == 19) run_step(redirect_step(8'(first + 8'd18)));
  run_step(redirect_step(8'(first + 8'd17)));
  run_step(redirect_step(8'(first + 8'd16)));
  steps.delete();
  steps.push_back(write_step(simple_block(48'h0200_0000_0000)));
  step = write_step(simple_block(48'h0100_0003_0440));
  step.wait_ready = 0;
  steps.push_back(step);
  push_steps(steps);
  wait_cycles(40);
  ret_script.push_back(records_step(record(first, 15, 0, 0, 0, 1), record(8'(first + 8'd1), 15, 0, 0, 0, 1)));
  wait_script("upper-PC release");
  for (int i = 2; i < 19; i++) ret_script.push_back(records_step(record(8'(first + 8'(i)), 15, 0, 0, 0, 1)));
  wait_script("upper-PC drain");
  quiesce("upper-PC table");

  alloc_over_live();
  quiesce("allocation over live entries");

  // Predictions take bank 0 in every cycle while updates to new rows of bank 0 arrive, so that every
  // lane's buffer waits on reads and its input queue fills; the updates apply in order once they stop
  pred_bank = 0;
  pred_bank_share = 100;
  pred_mode = PRED_BANK;
  begin
    btq_block blocks [$];
    btq_record closing [$];
    for (int i = 0; i < 12; i++) begin
      for (int t = 1; t <= TABLES; t++) begin
        blocks.push_back(update_block(48'h0000_4000_0000 + 48'(32 * blocks.size()), t, i % 4, 9'h020 + 9'(i), 11'h000, i % 2 == 0));
        closing.push_back(record(0, 4 * (i % 4) + 1, 1, i % 2 == 0, 0, 1));
      end
    end
    stream_closed(blocks, closing, "updates held off by predictions", 0);
  end
  wait_cycles(300);
  pred_mode = PRED_OFF;
  wait_script("updates held off by predictions");
  quiesce("updates held off by predictions");
  check_tables("ordering");
  model_cases();
endtask

// Allocation over a live entry that holds the same tag with useful 0, so that only its counter tells
// whether the row changes. The counters lie one bit away from the new weak counter, or at the other
// direction's weak counter. Each case meets every entry of a row, once as a buffer hit in each of the
// four buffer slots and once as a row read from the bank after it left the buffer.
localparam int ALLOC_COUNTER [8] = '{1, 2, -4, -1, -2, -3, 3, 0};

function automatic btq_block alloc_block(bit [47:0] address, int t, int g, bit [8:0] row, bit [10:0] tag);
  return table_block(address, g, 0, row, tag, 0, 0, 28'(1) << (4 * (t - 1) + g));
endfunction

function automatic btq_block update_block(bit [47:0] address, int t, int g, bit [8:0] row, bit [10:0] tag, bit up);
  return table_block(address, g, t, row, tag, up ? 0 : 7, up);
endfunction

// Blocks streamed one a cycle, each closed a few cycles later by its own record
task automatic stream_closed(btq_block blocks [$], btq_record closing [$], string where, bit wait_done = 1);
  btq_step steps [$];
  bit [7:0] first = sb.tail;
  int lag = 6;
  for (int i = 0; i < blocks.size() + lag; i++) begin
    btq_step step = new();
    if (i < blocks.size()) step.write = blocks[i];
    if (i >= lag) begin
      closing[i - lag].id = 8'(first + 8'(i - lag));
      step.records.push_back(closing[i - lag]);
    end
    steps.push_back(step);
  end
  push_steps(steps);
  if (wait_done) wait_script(where);
endtask

// Four rows a table, case (pair % 8) in entry (pair / 8) of row first_row + j
task automatic alloc_batch(bit [8:0] first_row, int pair [4], bit from_bank);
  btq_block blocks [$];
  btq_record closing [$];
  bit [47:0] address = 48'h0000_4000_0000 + 48'(first_row) * 48'd128;

  // allocation at the weak counter toward the case's counter, then steps to it
  for (int j = 0; j < 4; j++) begin
    for (int t = 1; t <= TABLES; t++) begin
      int counter = ALLOC_COUNTER[pair[j] % 8];
      int g = pair[j] / 8;
      bit [8:0] row = first_row + 9'(j);
      blocks.push_back(alloc_block(address + 48'(32 * blocks.size()), t, g, row, {2'b10, row}));
      closing.push_back(record(0, 4 * g + 1, 1, counter >= 0, 1, 1));
    end
  end
  for (int j = 0; j < 4; j++) begin
    for (int t = 1; t <= TABLES; t++) begin
      int counter = ALLOC_COUNTER[pair[j] % 8];
      int g = pair[j] / 8;
      bit [8:0] row = first_row + 9'(j);
      for (int i = 0; i < (counter >= 0 ? counter : -1 - counter); i++) begin
        blocks.push_back(update_block(address + 48'(32 * blocks.size()), t, g, row, {2'b10, row}, counter >= 0));
        closing.push_back(record(0, 4 * g + 1, 1, counter >= 0, 0, 1));
      end
    end
  end
  stream_closed(blocks, closing, "allocation setup");
  wait_cycles(24);

  // four other rows a table push the rows out of the buffer; their tag misses change nothing
  if (from_bank) begin
    blocks.delete();
    closing.delete();
    for (int i = 0; i < 4; i++) begin
      for (int t = 1; t <= TABLES; t++) begin
        blocks.push_back(update_block(address + 48'(32 * blocks.size()), t, 0, 9'h1F0 + 9'(i), 11'h7FF, 1));
        closing.push_back(record(0, 1, 1, 1, 0, 1));
      end
    end
    stream_closed(blocks, closing, "buffer eviction");
    wait_cycles(24);
  end

  // the allocation under test
  blocks.delete();
  closing.delete();
  for (int j = 0; j < 4; j++) begin
    for (int t = 1; t <= TABLES; t++) begin
      int g = pair[j] / 8;
      bit [8:0] row = first_row + 9'(j);
      blocks.push_back(alloc_block(address + 48'(32 * blocks.size()), t, g, row, {2'b10, row}));
      closing.push_back(record(0, 4 * g + 1, 1, pair[j] % 8 < 4, 1, 1));
    end
  end
  stream_closed(blocks, closing, "allocation over a live entry");
endtask

task automatic alloc_over_live();
  int pair [4];
  pred_mode = PRED_OFF;

  // buffer hits: four new rows take the four slots in turn, so each pair meets each slot once
  for (int batch = 0; batch < 32; batch++) begin
    for (int j = 0; j < 4; j++) pair[j] = (batch + 8 * j) % 32;
    alloc_batch(9'h100 + 9'(4 * batch), pair, 0);
  end

  // rows read from the bank
  for (int batch = 0; batch < 8; batch++) begin
    for (int j = 0; j < 4; j++) pair[j] = 4 * batch + j;
    alloc_batch(9'h180 + 9'(4 * batch), pair, 1);
  end
endtask

// R3 and R4: branch-free runs fill the queue; short blocks close two records a cycle across block boundaries
task automatic test_queue();
  btq_step steps [$];
  btq_step step;
  btq_record records [$];
  bit [7:0] first;
  boot();
  pred_mode = PRED_RANDOM;

  // 200 branch-free blocks with the ROB silent until the queue is full
  first = sb.tail;
  steps.delete();
  for (int i = 0; i < 200; i++) steps.push_back(write_step(simple_block(48'h0000_4000_8000 + 48'(32 * i))));
  push_steps(steps);
  while (sb.live_count() < QUEUE_DEPTH) @(cycle_end);
  wait_cycles(60);
  if (sb.live_count() != QUEUE_DEPTH) error("queue filled past 128 entries");
  csr_expect(CSR_STATUS, sb.status(), "STATUS with a full queue");
  for (int i = 0; i < 200; i += 2)
    ret_script.push_back(records_step(record(8'(first + 8'(i)), 15, 0, 0, 0, 1), record(8'(first + 8'(i + 1)), 15, 0, 0, 0, 1)));
  wait_script("full queue");
  quiesce("full queue");

  // short blocks, empty masks, records packed two a cycle regardless of block boundaries
  first = sb.tail;
  steps.delete();
  records.delete();
  for (int i = 0; i < 100; i++) begin
    int branches = prng.below(3);
    bit [15:0] mask = i % 3 == 0 ? 16'h0000 : 16'(prng.next());
    steps.push_back(write_step(simple_block(48'h0000_4000_A000 + 48'(32 * i), mask)));
    for (int b = 0; b < branches; b++) begin
      int slot = 2 + 6 * b + prng.below(4);
      records.push_back(record(8'(first + 8'(i)), slot, 1, prng.chance(500), prng.chance(100),
                               b == branches - 1 && prng.chance(500)));
    end
    if (branches == 0 || !records[records.size() - 1].close) records.push_back(record(8'(first + 8'(i)), 15, 0, 0, 0, 1));
  end
  push_steps(steps);
  wait_cycles(RECORD_GAP + 2);
  while (records.size() > 0) begin
    btq_record first_record = records.pop_front();
    ret_script.push_back(records_step(first_record, records.size() > 0 ? records.pop_front() : null));
  end
  wait_script("short blocks");
  quiesce("short blocks");

  // the same with writes and records overlapping, queue nearly empty throughout
  first = sb.tail;
  steps.delete();
  for (int i = 0; i < 300; i++) begin
    step = write_step(simple_block(48'h0000_4000_C000 + 48'(32 * (i % 64))));
    if (i >= 6) step.records.push_back(record(8'(first + 8'(i - 6)), 15, 0, 0, 0, 1));
    steps.push_back(step);
  end
  for (int i = 294; i < 300; i++) steps.push_back(records_step(record(8'(first + 8'(i)), 15, 0, 0, 0, 1)));
  push_steps(steps);
  wait_script("streamed blocks");
  quiesce("streamed blocks");
  pred_mode = PRED_OFF;
  check_tables("queue");

  // retire throughput from a backlog, with training on and aging off
  csr_write(CSR_CTRL, 32'h3);
  retire_rate(2);
  retire_rate(1);
  check_tables("retire rate");
endtask

// Retire throughput: fetch offers a branch-free block in every cycle, alternating banks, and the ROB
// closes the oldest written blocks from a backlog
localparam int RATE_WARMUP = 1500;
localparam int RATE_WINDOW = 6000;
localparam int RATE_SLACK = 4;
localparam int RATE_BACKLOG = 96;

bit rate_traffic;

function automatic btq_block rate_block(int index);
  btq_block block = simple_block(48'h0000_4000_8000 + 48'(32 * (index % 64)));
  for (int t = 1; t <= TABLES; t++) block.idx[t][8] = 1'(index % 2);
  return block;
endfunction

// Writes stay offered while md_ready is low. The ROB waits until RATE_BACKLOG blocks are open, so that
// it always has records to send, and then closes each block from the cycle after its write on, in
// order, per_cycle records a cycle.
task automatic rate_traffic_loop(int per_cycle);
  btq_step writes [$];
  bit [7:0] written [$];
  int count = 0;
  bit backlog = 0;
  while (rate_traffic || writes.size() > 0 || written.size() > 0) begin
    while (rate_traffic && script.size() < 4) begin
      btq_step step = write_step(rate_block(count));
      step.wait_ready = 0;
      script.push_back(step);
      writes.push_back(step);
      count++;
    end
    @(cycle_end);
    while (writes.size() > 0 && writes[0].done) begin
      btq_step step = writes.pop_front();
      written.push_back(step.write_id);
    end
    if (written.size() >= RATE_BACKLOG) backlog = 1;
    while (backlog && (written.size() >= per_cycle || (written.size() > 0 && !rate_traffic && writes.size() == 0))) begin
      btq_record first = record(written.pop_front(), 15, 0, 0, 0, 1);
      btq_record second = null;
      if (per_cycle == 2 && written.size() > 0) second = record(written.pop_front(), 15, 0, 0, 0, 1);
      ret_script.push_back(records_step(first, second));
    end
  end
endtask

// TRAINED at a window edge, dated by the cycle in which its APB access starts. The core side reads the
// counter a fixed number of APB and synchronizer cycles later, so the date holds to within a clk cycle.
task automatic read_trained(output bit [31:0] trained, output longint dated);
  bit slverr;
  bit completed;
  @(negedge apb_clk);
  dated = cycle;
  apb_transfer(0, CSR_TRAINED, 0, 1, trained, slverr, completed);
  if (!completed || slverr) error($sformatf("read of TRAINED: completed %0b PSLVERR %0b", completed, slverr));
endtask

task automatic retire_rate(int per_cycle);
  string records = per_cycle == 2 ? "two closing records" : "one closing record";
  bit [31:0] trained_start;
  bit [31:0] trained_end;
  longint cycle_start;
  longint cycle_stop;
  longint records_start;
  longint ret_stall_start;
  longint md_stall_start;
  int backlog;
  longint blocks;
  longint cycles;
  rate_traffic = 1;
  fork
    rate_traffic_loop(per_cycle);
    begin
      wait_cycles(RATE_WARMUP);
      backlog = sb.live_count();
      records_start = records_seen;
      ret_stall_start = ret_stall_cycles;
      md_stall_start = md_stall_cycles;
      read_trained(trained_start, cycle_start);
      wait_cycles(RATE_WINDOW);
      read_trained(trained_end, cycle_stop);
      blocks = longint'(trained_end - trained_start);
      cycles = cycle_stop - cycle_start;
      $display("retire rate with %s a cycle: %0d blocks trained in %0d cycles, %0.4f a cycle", records, blocks, cycles,
               real'(blocks) / real'(cycles));
      $display("retire rate with %s a cycle: %0d live at the start, %0d records, %0d cycles with ret_ready low, %0d with a write refused",
               records, backlog, records_seen - records_start, ret_stall_cycles - ret_stall_start,
               md_stall_cycles - md_stall_start);
      if (blocks < cycles - RATE_SLACK || blocks > cycles + RATE_SLACK)
        error($sformatf("%0d blocks trained in %0d cycles with %s a cycle, expected one a cycle", blocks, cycles,
                        records));
      rate_traffic = 0;
    end
  join
  quiesce($sformatf("retire rate with %s a cycle", records));
endtask

// R5 and R6: redirects to the head, to released, unwritten and just-written entries, back to back
task automatic test_redirect();
  bit [7:0] id;
  bit [7:0] first;
  btq_step steps [$];
  btq_step step;
  boot();
  pred_mode = PRED_RANDOM;

  for (int i = 0; i < 20; i++) write_block(simple_block(48'h0000_4000_1000 + 48'(32 * i)), id);
  run_step(redirect_step(sb.head));
  if (sb.live_count() != 1) error("redirect to the head: model did not keep exactly the head");
  for (int i = 0; i < 10; i++) write_block(simple_block(48'h0000_4000_2000 + 48'(32 * i)), id);

  // back to back, older second and younger second
  first = sb.head;
  steps.delete();
  steps.push_back(redirect_step(8'(first + 8'd8)));
  steps.push_back(redirect_step(8'(first + 8'd4)));
  run_steps(steps);
  steps.delete();
  steps.push_back(redirect_step(8'(first + 8'd2)));
  steps.push_back(redirect_step(8'(first + 8'd3)));
  steps.push_back(redirect_step(8'(first + 8'd2)));
  run_steps(steps);

  // a write then a redirect to it in the next cycle
  steps.delete();
  steps.push_back(write_step(simple_block(48'h0000_4000_3000)));
  steps.push_back(redirect_step(8'(first + 8'd3)));
  run_steps(steps);

  // unwritten: the next ID and one far ahead
  run_step(redirect_step(sb.tail));
  run_step(redirect_step(8'(sb.tail + 8'd100)));

  // released: the entry just closed, and one closed long ago
  wait_cycles(RECORD_GAP);
  close_block(sb.head);
  close_block(sb.head);
  quiesce("before released redirects");
  run_step(redirect_step(8'(sb.head - 8'd1)));
  for (int i = 0; i < 6; i++) write_block(simple_block(48'h0000_4000_4000 + 48'(32 * i)), id);
  run_step(redirect_step(8'(sb.head - 8'd100)));

  // wrap the IDs past 256 so that phase bits decide
  begin
    btq_block blocks [$];
    for (int i = 0; i < 300; i++) blocks.push_back(simple_block(48'h0000_4000_6000 + 48'(32 * (i % 40))));
    stream_blocks(blocks, 8, "wrapping IDs");
  end
  for (int i = 0; i < 12; i++) write_block(simple_block(48'h0000_4000_7000 + 48'(32 * i)), id);
  first = sb.head;
  steps.delete();
  steps.push_back(redirect_step(8'(first + 8'd128)));
  steps.push_back(redirect_step(8'(first + 8'd127)));
  run_steps(steps);
  for (int i = 0; i < 12; i++) write_block(simple_block(48'h0000_4000_7400 + 48'(32 * i)), id);
  run_step(redirect_step(8'(sb.head + 8'd11)));
  run_step(redirect_step(8'(sb.head + 8'd12)));
  run_step(redirect_step(8'(sb.head + 8'd127)));
  wait_cycles(RECORD_GAP);
  for (int i = 0; i < 12; i++) ret_script.push_back(records_step(record(8'(sb.head + 8'(i)), 15, 0, 0, 0, 1)));
  wait_script("redirect drain");
  quiesce("redirects");
  pred_mode = PRED_OFF;
  check_tables("redirect");
endtask

// Register map, enables and aging, with updates to one row on both sides of a sweep
task automatic test_registers();
  bit [31:0] data;
  bit slverr;
  bit completed;
  int table_picked;
  int second_table;
  int slots [$];
  bit [7:0] id;
  btq_block blocks [$];
  bit [47:0] address = 48'h0000_4000_0C20;
  bit [8:0] row = 9'h13C;
  bit [10:0] tag = 11'h4D2;
  bit [31:0] periods [7];
  bit [11:0] unmapped [6];
  periods = '{32'd0, 32'd1, 32'd4095, 32'd4096, 32'd4097, 32'd131071, 32'd65536};
  unmapped = '{12'h034, 12'h038, 12'h03C, 12'h100, 12'h800, 12'hFFC};
  boot();

  // reset values, read-only and unmapped addresses
  check_registers("reset values");
  csr_expect(CSR_ID, 32'h0BD7_0000 | TABLES, "ID");
  for (int i = 0; i < 7; i++) begin
    csr_write(CSR_AGING_PERIOD, periods[i]);
    csr_expect(CSR_AGING_PERIOD, periods[i] < 4096 ? 32'd4096 : periods[i], "AGING_PERIOD");
  end
  csr_write(CSR_CTRL, 32'hFFFF_FFF8);
  csr_expect(CSR_CTRL, 32'h0, "CTRL after writing only unused bits");
  csr_write(CSR_CTRL, 32'h7);
  for (int addr = 'h8; addr <= 'h30; addr += 4) csr_write(12'(addr), 32'hFFFF_FFFF);
  for (int i = 0; i < 6; i++) begin
    csr_write(unmapped[i], 32'h1234_5678);
    csr_read(unmapped[i], data);
  end
  check_registers("after refused writes");
  read_during_events();

  // TRAIN_EN low: blocks are dropped without any update
  pred_mode = PRED_RANDOM;
  csr_write(CSR_CTRL, 32'h6);
  for (int i = 0; i < 12; i++) write_block(simple_block(48'h0000_4000_0100 + 48'(32 * i)), id);
  wait_cycles(RECORD_GAP);
  for (int i = 11; i >= 0; i--) ret_script.push_back(records_step(record(8'(sb.tail - 8'(i) - 8'd1), 3, 1, 1, 1, 1)));
  wait_script("training disabled");
  quiesce("training disabled");

  // ALLOC_EN low: mispredictions allocate nothing and leave the LFSR alone
  csr_write(CSR_CTRL, 32'h5);
  for (int i = 0; i < 8; i++) begin
    btq_block block = table_block(48'h0000_4000_0200 + 48'(32 * i), 0, 0, 9'(i), 11'(i), 0, 0, 28'hFFF_FFFF);
    write_block(block, id);
    wait_cycles(RECORD_GAP);
    close_block(id, 1, 1, 1, 1);
  end
  quiesce("allocation disabled");
  csr_write(CSR_CTRL, 32'h7);
  for (int i = 0; i < 8; i++) begin
    int g = i % 4;
    allocate_entry(48'h0000_4000_0300 + 48'(32 * i), g, 9'(i), 11'(i + 1), table_picked);
  end
  quiesce("allocation enabled");

  // Aging at the floor period. Entry 2 of the row is raised by the last block before the sweep and entry 3 by the
  // first block after it; each ends at useful 0 or 1 depending on which side of the sweep its update lands.
  allocate_entry(address, 2, row, tag, table_picked);
  allocate_entry(address, 3, row, tag, second_table);
  csr_write(CSR_AGING_PERIOD, 4096);
  blocks.delete();
  slots.delete();
  while (sb.age_count + blocks.size() < 4095) begin
    blocks.push_back(simple_block(48'h0000_4000_E000 + 48'(32 * (blocks.size() % 64))));
    slots.push_back(-1);
  end
  for (int i = 0; i < 6; i++) begin
    btq_block block = table_block(address, 2, table_picked, row, tag, 0, 0);
    block.set_group(3, second_table, 0, 0, 0);
    blocks.push_back(block);
    slots.push_back(i == 0 ? 9 : i == 1 ? 13 : -1);
  end
  pred_fixed_idx = row;
  pred_fixed_base = {address[6], address[13:7]};
  pred_bank_share = 80;
  pred_mode = PRED_ROW;
  stream_closing(blocks, slots, "aging updates");
  quiesce("first sweep");
  if (sb.sweeps != 1) error($sformatf("aging test: model shows %0d sweeps, expected 1", sb.sweeps));
  if (sb.tagged_rows[table_picked][row][16 * 2 +: 2] != 2'd0 || sb.tagged_rows[second_table][row][16 * 3 +: 2] != 2'd1)
    error("aging test: the model's useful fields around the sweep are not as planned");

  // AGE_EN low: no sweep however many blocks train
  csr_write(CSR_CTRL, 32'h3);
  blocks.delete();
  for (int i = 0; i < 4200; i++) blocks.push_back(simple_block(48'h0000_4000_E000 + 48'(32 * (i % 64))));
  pred_mode = PRED_RANDOM;
  stream_blocks(blocks, 6, "aging disabled");
  quiesce("aging disabled");
  pred_mode = PRED_OFF;
  check_tables("registers");
endtask

// Reads of RET_STRAY while stray records transfer in every cycle. A read returns the register as the read
// reached the core domain. That is after the access began, and at least one apb_clk period before
// apb_pready rose, because the answer crosses back through a synchronizer. So the count holds every
// record of the cycles well before the setup phase and none of the last period before apb_pready.
task automatic read_during_events();
  btq_step steps [$];
  realtime transfer_time [$];
  bit [31:0] base = sb.ret_stray;
  int stamped = 0;
  for (int i = 0; i < 200; i++)
    steps.push_back(records_step(record(8'h40, 1, 1, 0, 1, 0), record(8'h41, 15, 0, 0, 0, 1)));
  foreach (steps[i]) ret_script.push_back(steps[i]);
  fork
    while (stamped < steps.size()) begin
      @(cycle_end);
      while (stamped < steps.size() && steps[stamped].done) begin
        transfer_time.push_back($realtime + period_ns / 2.0);
        stamped++;
      end
    end
    for (int read = 0; read < 3; read++) begin
      bit [31:0] data;
      bit slverr;
      bit completed;
      int before_setup = 0;
      int before_ready = 0;
      repeat (7 + 5 * read) @(cycle_end);
      apb_transfer(0, CSR_RET_STRAY, 0, 0, data, slverr, completed);
      foreach (transfer_time[i]) begin
        if (transfer_time[i] < apb_setup_time - 16.0 * period_ns) before_setup += 2;
        if (transfer_time[i] <= apb_ready_time - 10.0) before_ready += 2;
      end
      if (!completed || slverr)
        error($sformatf("RET_STRAY read during stray records: completed %0b PSLVERR %0b", completed, slverr));
      else if (data - base < 32'(before_setup) || data - base > 32'(before_ready))
        error($sformatf("RET_STRAY read %0d records into the stream, expected %0d to %0d (setup at %0.1f ns, pready at %0.1f ns)",
                        data - base, before_setup, before_ready, apb_setup_time, apb_ready_time));
    end
  join
  wait_script("stray records");
endtask

// Blocks streamed one a cycle, each closed a few cycles later by a taken branch in its slot (or a plain record at -1)
task automatic stream_closing(btq_block blocks [$], int slots [$], string where);
  btq_step steps [$];
  bit [7:0] first = sb.tail;
  int lag = 6;
  for (int i = 0; i < blocks.size() + lag; i++) begin
    btq_step step = new();
    if (i < blocks.size()) step.write = blocks[i];
    if (i >= lag) begin
      int slot = slots[i - lag];
      step.records.push_back(record(8'(first + 8'(i - lag)), slot < 0 ? 15 : slot, slot >= 0, slot >= 0, 0, 1));
    end
    steps.push_back(step);
  end
  push_steps(steps);
  wait_script(where);
endtask

// Replays of the model checkers' counterexamples in tests/cases. Each case starts from its own core reset, so
// that its first variant runs with the IDs and counter values that the case file states; the other variants
// sweep the gaps between its steps.
task automatic model_cases();
  case_held_across_redirect();
  case_beyond_read_ahead();
  case_read_held_off();
  case_merge_in_write_cycle();
endtask

// Counters lag their events, so a read is repeated until it shows the value the case expects
task automatic expect_counter(bit [11:0] addr, bit [31:0] expected, string what);
  bit [31:0] data;
  for (int poll = 0; poll < 8; poll++) begin
    csr_read(addr, data);
    if (data == expected) return;
    wait_cycles(16);
  end
  error($sformatf("%s (%h) reads %h, expected %h", what, addr, data, expected));
endtask

// Rows read once the lanes have written back; every table is compared with the scoreboard, and table t's row
// with the value that the case file states
task automatic expect_rows(int tables [$], bit [8:0] rows [$], bit [63:0] value, string what);
  pred_mode = PRED_OFF;
  wait_cycles(400);
  final_mode = 1;
  foreach (tables[i]) begin
    if (sb.row(tables[i], int'(rows[i])) != value)
      error($sformatf("%s: the model holds %h in table %0d row %h, the case expects %h", what,
                      sb.row(tables[i], int'(rows[i])), tables[i], rows[i], value));
    pred_fixed_idx = rows[i];
    pred_fixed_base = 8'(rows[i]);
    pred_bank_share = 100;
    pred_mode = PRED_ROW;
    wait_cycles(1);
    pred_mode = PRED_OFF;
    wait_cycles(3);
    if (s_pred_rsp_valid !== 1'b1)
      error($sformatf("%s: no response to the read of row %h", what, rows[i]));
    else if (s_pred_row[64 * (tables[i] - 1) +: 64] !== value)
      error($sformatf("%s: table %0d row %h reads %h, expected %h", what, tables[i], rows[i],
                      s_pred_row[64 * (tables[i] - 1) +: 64], value));
  end
  final_mode = 0;
endtask

// entry_record_held_across_redirect.txt: a record that waits for its entry is dropped, uncounted, by a redirect
// that squashes the entry, and never pairs with the block written next under the same ID
task automatic case_held_across_redirect();
  int variant = 0;
  int trained = 0;
  boot();

  // form 0 single record for A, 1 two records for A, 2 a record for the older entry O and one for A
  for (int form = 0; form < 3; form++) begin
    for (int live = 0; live < 2; live++) begin
      for (int record_gap = 1; record_gap <= 3; record_gap++) begin
        for (int redirect_gap = 1; redirect_gap <= 3; redirect_gap++) begin
          held_record_variant(form, live, record_gap, redirect_gap, variant, trained);
          variant++;
        end
      end
    end
  end

  quiesce("held records squashed");
  csr_expect(CSR_RET_STRAY, 0, "RET_STRAY after held records were squashed");
  csr_expect(CSR_ALLOCS, 0, "ALLOCS after held records were squashed");
  csr_expect(CSR_TRAINED, 32'(trained), "TRAINED after held records were squashed");
  check_tables("held records squashed");
endtask

task automatic held_record_variant(int form, bit live, int record_gap, int redirect_gap, int variant, inout int trained);
  btq_step steps [$];
  btq_step write_a;
  btq_step send;
  btq_step redirect;
  btq_step write_b;
  btq_block older = simple_block(48'h0000_0000_7C00 + 48'(32 * variant));
  btq_block a = simple_block(48'h0000_0000_8000, 16'h0001);
  btq_block b = table_block(48'h0000_0001_0000 + 48'(128 * variant), 0, 0, 9'h0C0 + 9'(variant), 11'h3A5, 0, 0,
                            28'hFFF_FFFF);
  bit with_older = live || form == 2;
  bit [7:0] older_id = sb.tail;
  bit [7:0] a_id = with_older ? 8'(sb.tail + 8'd1) : sb.tail;
  bit [7:0] b_id = live ? a_id : older_id;
  int errors_before = errors;

  // A is written, its records follow while the read-ahead may not have reached it, then the redirect
  if (with_older) steps.push_back(write_step(older));
  write_a = write_step(a);
  steps.push_back(write_a);
  for (int i = 1; i < record_gap; i++) steps.push_back(idle_step(0));
  case (form)
    0: send = records_step(record(a_id, 5, 1, 1, 1, 0));
    1: send = records_step(record(a_id, 5, 1, 1, 1, 0), record(a_id, 9, 1, 0, 1, 0));
    default: send = records_step(record(older_id, 2, 1, 1, 1, 0), record(a_id, 5, 1, 1, 1, 0));
  endcase
  steps.push_back(send);
  for (int i = 1; i < redirect_gap; i++) steps.push_back(idle_step(0));
  redirect = redirect_step(live ? older_id : 8'(sb.head + 8'd128));
  steps.push_back(redirect);

  // B takes the first squashed ID once md_ready is back, and closes without a branch
  steps.push_back(idle_step(0));
  write_b = write_step(b);
  steps.push_back(write_b);
  steps.push_back(idle_step(0));
  if (live) steps.push_back(records_step(record(older_id, 15, 0, 0, 0, 1), record(b_id, 15, 0, 0, 0, 1)));
  else steps.push_back(records_step(record(b_id, 15, 0, 0, 0, 1)));
  push_steps(steps);
  wait_script("held record case");
  trained += live ? 2 : 1;

  if (send.cycle != write_a.cycle + record_gap)
    error($sformatf("held record case: records transferred %0d cycles after A's write, planned %0d",
                    send.cycle - write_a.cycle, record_gap));
  if (write_b.write_id != b_id)
    error($sformatf("held record case: B received ID %h, expected %h", write_b.write_id, b_id));
  if (sb.ret_stray != 0 || sb.allocs != 0) error("held record case: the model counted a stray record or an allocation");
  wait_cycles(12);
  expect_counter(CSR_RET_STRAY, 0, "RET_STRAY after a held record was squashed");
  if (errors != errors_before)
    $display("held record case failed in form %0d, %s redirect, record %0d and redirect %0d cycles apart", form,
             live ? "live" : "released", record_gap, redirect_gap);
endtask

// entry_record_beyond_read_ahead.txt: a record for an entry beyond a read-ahead buffer of open blocks whose
// closing records never came; the oldest buffered entries close as skipped until the read-ahead reaches it.
// The closing record follows either once ret_ready is back, as in the case, or in the next cycle.
task automatic case_beyond_read_ahead();
  int opens [7] = '{4, 1, 2, 3, 5, 6, 7};
  int delays [4] = '{6, 1, 3, 9};
  int variant = 0;
  int longest = 0;
  boot();
  foreach (opens[i]) begin
    foreach (delays[j]) begin
      for (int behind = 0; behind < 2; behind++) begin
        beyond_read_ahead_variant(opens[i], delays[j], behind, variant, longest);
        variant++;
      end
    end
  end
  $display("records beyond the read-ahead: ret_ready high again at most %0d cycles after the record", longest);
  quiesce("records beyond the read-ahead");
  csr_expect(CSR_RET_STRAY, 0, "RET_STRAY after records beyond the read-ahead");
  check_tables("records beyond the read-ahead");
endtask

task automatic beyond_read_ahead_variant(int open, int delay, bit behind, int variant, inout int longest);
  btq_step steps [$];
  btq_step send;
  btq_step close;
  bit [7:0] last = 8'(sb.tail + 8'(open));
  bit [31:0] skipped = sb.ret_skipped + 32'(open);
  bit [31:0] trained = sb.trained + 32'(open + 1);
  int limit = open > 4 ? 12 + open : 16;
  bit taken = variant % 4 >= 2;
  bit low_seen = 0;
  longint back = -1;
  int errors_before = errors;

  for (int i = 0; i <= open; i++)
    steps.push_back(write_step(simple_block(48'h0000_4001_0000 + 48'(1024 * variant + 32 * i))));
  for (int i = 1; i < delay; i++) steps.push_back(idle_step(0));
  send = records_step(record(last, 3, 1, taken, 0, 0));
  steps.push_back(send);
  close = records_step(record(last, 15, 0, 0, 0, 1));
  if (behind) steps.push_back(close);
  push_steps(steps);
  wait_script("record beyond the read-ahead");

  // ret_ready falls while the record waits and must rise again within the limit
  if (!behind) begin
    for (int i = 1; i <= 64 && back < 0 && (low_seen || i <= 4); i++) begin
      wait_cycles(1);
      if (s_ret_ready !== 1'b1) low_seen = 1;
      else if (low_seen) back = cycle;
    end
    if (low_seen && back < 0) error("record beyond the read-ahead: ret_ready still low 64 cycles after the record");
    if (back >= 0 && back - send.cycle > longest) longest = int'(back - send.cycle);
    if (back >= 0 && back - send.cycle > limit)
      error($sformatf("record beyond the read-ahead: ret_ready high again %0d cycles after the record, limit %0d",
                      back - send.cycle, limit));
    push_steps('{close});
    wait_script("record beyond the read-ahead");
  end

  if (sb.ret_skipped != skipped || sb.trained != trained || sb.ret_stray != 0 || sb.live_count() != 0)
    error("record beyond the read-ahead: the model disagrees with the case");
  wait_cycles(24);
  expect_counter(CSR_RET_SKIPPED, skipped, "RET_SKIPPED after a record beyond the read-ahead");
  expect_counter(CSR_TRAINED, trained, "TRAINED after a record beyond the read-ahead");
  if (variant == 0) expect_counter(CSR_STATUS, 0, "STATUS after the first record beyond the read-ahead");
  if (errors != errors_before)
    $display("record beyond the read-ahead failed with %0d older open entries, record %0d cycles after the last write, %s",
             open, delay, behind ? "closing record in the next cycle" : "closing record once ret_ready was back");
endtask

// lane_read_held_off.txt: predictions hold bank 0 while an allocation and then an update reach the same row;
// the update finds the row READING and waits, and the row is read once
task automatic case_read_held_off();
  int gaps [4] = '{1, 0, 2, 4};
  int holds [6] = '{10, 0, 3, 6, 14, 30};
  int tables [$];
  bit [8:0] rows [$];
  int variant = 0;
  boot();
  foreach (gaps[i]) begin
    foreach (holds[j]) begin
      int t = 1 + variant % TABLES;
      bit [8:0] row = 9'h005 + 9'(8 * variant);
      read_held_off_variant(t, row, gaps[i], holds[j], variant);
      tables.push_back(t);
      rows.push_back(row);
      variant++;
    end
  end
  quiesce("update behind a held-off read");
  csr_expect(CSR_ALLOCS, 32'(variant), "ALLOCS after updates behind held-off reads");
  csr_expect(CSR_UPD_TAGMISS, 0, "UPD_TAGMISS after updates behind held-off reads");
  expect_rows(tables, rows, 64'h0000_0000_0AB8_0000, "update behind a held-off read");
  check_tables("update behind a held-off read");
endtask

task automatic read_held_off_variant(int t, bit [8:0] row, int gap, int hold, int variant);
  btq_step steps [$];
  bit [47:0] address = 48'h0000_4002_0000 + 48'(64 * variant);
  btq_block allocate = table_block(address, 1, 0, row, 11'h055, 0, 0, 28'(1) << (4 * (t - 1) + 1));
  btq_block update = table_block(address + 48'd32, 1, t, row, 11'h055, 7, 0);
  bit [7:0] first = sb.tail;
  int errors_before = errors;

  // predictions of row 7 in every table from before the requests until hold cycles after the last record
  pred_fixed_idx = 9'h007;
  pred_fixed_base = 8'h07;
  pred_bank_share = 100;
  pred_mode = PRED_ROW;
  wait_cycles(2);
  steps.push_back(write_step(allocate));
  steps.push_back(write_step(update));
  steps.push_back(idle_step(RECORD_GAP));
  if (gap == 0) begin
    steps.push_back(records_step(record(first, 5, 1, 0, 1, 1), record(8'(first + 8'd1), 5, 1, 0, 0, 1)));
  end else begin
    steps.push_back(records_step(record(first, 5, 1, 0, 1, 1)));
    for (int i = 1; i < gap; i++) steps.push_back(idle_step(0));
    steps.push_back(records_step(record(8'(first + 8'd1), 5, 1, 0, 0, 1)));
  end
  push_steps(steps);
  wait_script("update behind a held-off read");
  wait_cycles(hold);
  pred_mode = PRED_OFF;
  wait_cycles(40);
  if (errors != errors_before)
    $display("update behind a held-off read failed in table %0d row %h, records %0d cycles apart, %0d more predictions",
             t, row, gap, hold);
endtask

// lane_write_and_merge_same_cycle.txt: the merge of an update into a dirty row in the cycle of the row's bank
// write keeps the slot dirty, so the bank gets the merged row
task automatic case_merge_in_write_cycle();
  int gaps [8] = '{0, 1, 2, 3, 4, 5, 6, 8};
  int tables [$];
  bit [8:0] rows [$];
  btq_block blocks [$];
  btq_record closing [$];
  boot();
  foreach (gaps[v]) begin
    int t = 1 + v % TABLES;
    bit [8:0] row = v < TABLES ? 9'h005 : 9'h015;
    merge_in_write_cycle_variant(t, row, gaps[v], v);
    tables.push_back(t);
    rows.push_back(row);
  end
  quiesce("merge in the write cycle");
  csr_expect(CSR_ALLOCS, 32'($size(gaps)), "ALLOCS after merges in the write cycle");
  csr_expect(CSR_UPD_TAGMISS, 32'($size(gaps)), "UPD_TAGMISS after merges in the write cycle");
  expect_rows(tables, rows, 64'h0000_0000_0000_2464, "merge in the write cycle");

  // six other rows of bank 0 in every table take the buffer slots, then the row is read again and updated
  for (int i = 0; i < 6; i++) begin
    for (int t = 1; t <= TABLES; t++) begin
      blocks.push_back(update_block(48'h0000_4003_0000 + 48'(32 * blocks.size()), t, 0, 9'h0F0 + 9'(i), 11'h7FF, 1));
      closing.push_back(record(0, 1, 1, 1, 0, 1));
    end
  end
  stream_closed(blocks, closing, "buffer eviction after merges");
  expect_rows(tables, rows, 64'h0000_0000_0000_2464, "merged row after its slot was reused");
  blocks.delete();
  closing.delete();
  foreach (tables[i]) begin
    blocks.push_back(table_block(48'h0000_4003_4000 + 48'(32 * i), 0, tables[i], rows[i], 11'h123, 0, 1));
    closing.push_back(record(0, 1, 1, 1, 0, 1));
  end
  stream_closed(blocks, closing, "update of a merged row read again");
  quiesce("update of a merged row read again");
  expect_rows(tables, rows, 64'h0000_0000_0000_2468, "update of a merged row read again");
  check_tables("merge in the write cycle");
endtask

task automatic merge_in_write_cycle_variant(int t, bit [8:0] row, int gap, int variant);
  btq_step steps [$];
  bit [47:0] address = 48'h0000_4004_0000 + 48'(128 * variant);
  bit [7:0] first = sb.tail;
  int errors_before = errors;

  // update with a tag miss, allocation, update; gap idle cycles before the last
  steps.push_back(write_step(table_block(address, 0, t, row, 11'h123, 0, 1)));
  steps.push_back(write_step(table_block(address + 48'd32, 0, 0, row, 11'h123, 0, 0, 28'(1) << (4 * (t - 1)))));
  steps.push_back(write_step(table_block(address + 48'd64, 0, t, row, 11'h123, 0, 1)));
  steps.push_back(idle_step(RECORD_GAP));
  steps.push_back(records_step(record(first, 1, 1, 1, 0, 1)));
  steps.push_back(records_step(record(8'(first + 8'd1), 1, 1, 1, 1, 1)));
  for (int i = 0; i < gap; i++) steps.push_back(idle_step(0));
  steps.push_back(records_step(record(8'(first + 8'd2), 1, 1, 1, 0, 1)));
  push_steps(steps);
  wait_script("merge in the write cycle");
  wait_cycles(24);
  if (errors != errors_before)
    $display("merge in the write cycle failed in table %0d row %h with %0d idle cycles", t, row, gap);
endtask
