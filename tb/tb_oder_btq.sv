`timescale 1ns/1ps

// Self-checking testbench of oder_btq; the scoreboard follows model/btq_model.py
module tb_oder_btq;
  localparam int TABLES = 7;
  localparam int QUEUE_DEPTH = 128;
  localparam int CLEAR_CYCLES = 256;
  localparam int CLEAR_SLACK = 16;
  localparam int RESET_SETTLE = 6;
  localparam int RECORD_GAP = 4;
  localparam int UPPER_SLIP = 3;
  localparam int STALL_LIMIT = 4000;
  localparam int FETCH_DEPTH = 6;
  localparam int EXEC_DELAY = 3;
  localparam int RETIRE_DELAY = 8;

  localparam bit [11:0] CSR_CTRL = 12'h000;
  localparam bit [11:0] CSR_AGING_PERIOD = 12'h004;
  localparam bit [11:0] CSR_STATUS = 12'h008;
  localparam bit [11:0] CSR_ID = 12'h00C;
  localparam bit [11:0] CSR_TRAINED = 12'h010;
  localparam bit [11:0] CSR_ALLOCS = 12'h014;
  localparam bit [11:0] CSR_UPD_TAGMISS = 12'h01C;
  localparam bit [11:0] CSR_SWEEPS = 12'h020;
  localparam bit [11:0] CSR_RET_SKIPPED = 12'h028;
  localparam bit [11:0] CSR_RET_STRAY = 12'h02C;
  localparam bit [11:0] CSR_DROPPED_BLOCKS = 12'h030;

  localparam int PRED_OFF = 0;
  localparam int PRED_RANDOM = 1;
  localparam int PRED_BANK = 2;
  localparam int PRED_ROW = 3;
  localparam int PRED_SWEEP = 4;

  localparam int OWNER_NONE = 0;
  localparam int OWNER_SCRIPT = 1;
  localparam int OWNER_RANDOM = 2;
  localparam int OWNER_WORKLOAD = 3;

  // Clocks, resets and run selection
  real   period_ns;
  string test_name;
  int    seed;
  int    errors;
  bit    finished;
  longint cycle;

  logic clk;
  logic apb_clk;
  logic rst_n;
  logic apb_rst_n;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  // Fetch, redirect and retire ports
  logic                    md_valid;
  wire                     md_ready;
  wire  [7:0]              md_id;
  logic [42:0]             md_pc;
  logic [15:0]             md_mask;
  logic [11:0]             md_hist;
  logic [39:0]             md_group;
  logic [9*TABLES-1:0]     md_idx;
  logic [11*TABLES-1:0]    md_tag;
  logic [4*TABLES-1:0]     md_uzero;
  logic                    pred_valid;
  logic [9*TABLES-1:0]     pred_idx;
  logic [7:0]              pred_base_idx;
  wire                     pred_rsp_valid;
  wire  [64*TABLES-1:0]    pred_row;
  wire  [63:0]             pred_base_row;
  logic                    rdr_valid;
  logic [7:0]              rdr_id;
  wire                     rdr_rsp_valid;
  wire                     rdr_rsp_live;
  wire  [42:0]             rdr_rsp_pc;
  wire  [11:0]             rdr_rsp_hist;
  logic [1:0]              ret_valid;
  wire                     ret_ready;
  logic [15:0]             ret_id;
  logic [7:0]              ret_slot;
  logic [1:0]              ret_branch;
  logic [1:0]              ret_taken;
  logic [1:0]              ret_mispredict;
  logic [1:0]              ret_end;

  // APB
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  oder_btq dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .md_valid       (md_valid),
    .md_ready       (md_ready),
    .md_id          (md_id),
    .md_pc          (md_pc),
    .md_mask        (md_mask),
    .md_hist        (md_hist),
    .md_group       (md_group),
    .md_idx         (md_idx),
    .md_tag         (md_tag),
    .md_uzero       (md_uzero),
    .pred_valid     (pred_valid),
    .pred_idx       (pred_idx),
    .pred_base_idx  (pred_base_idx),
    .pred_rsp_valid (pred_rsp_valid),
    .pred_row       (pred_row),
    .pred_base_row  (pred_base_row),
    .rdr_valid      (rdr_valid),
    .rdr_id         (rdr_id),
    .rdr_rsp_valid  (rdr_rsp_valid),
    .rdr_rsp_live   (rdr_rsp_live),
    .rdr_rsp_pc     (rdr_rsp_pc),
    .rdr_rsp_hist   (rdr_rsp_hist),
    .ret_valid      (ret_valid),
    .ret_ready      (ret_ready),
    .ret_id         (ret_id),
    .ret_slot       (ret_slot),
    .ret_branch     (ret_branch),
    .ret_taken      (ret_taken),
    .ret_mispredict (ret_mispredict),
    .ret_end        (ret_end),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr)
  );

  btq_scoreboard sb;
  btq_prng       prng;
  btq_program    synthetic;

  // Error reporting and end of run
  function automatic void error(string message);
    if (finished) return;
    errors++;
    if (errors <= 40) $display("ERROR at %0t ps, cycle %0d: %s", $time, cycle, message);
    if (errors == 41) $display("further errors are counted only");
  endfunction

  task automatic finish();
    if (finished) return;
    finished = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Clocks
  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    apb_clk = 1'b0;
    #3.3;
    forever #5.0 apb_clk = ~apb_clk;
  end

  // Sampled outputs of the current cycle
  logic                 s_md_ready;
  logic [7:0]           s_md_id;
  logic                 s_pred_rsp_valid;
  logic [64*TABLES-1:0] s_pred_row;
  logic [63:0]          s_pred_base_row;
  logic [64*TABLES-1:0] last_pred_row;
  logic [63:0]          last_pred_base_row;
  logic                 s_rdr_rsp_valid;
  logic                 s_rdr_rsp_live;
  logic [42:0]          s_rdr_rsp_pc;
  logic [11:0]          s_rdr_rsp_hist;
  logic                 s_ret_ready;

  // Reset and clearing as seen at the ports
  int     rst_low;
  bit     outputs_known;
  bit     core_seen_ready;
  bit     clear_checked;
  longint release_cycle;
  longint ready_cycle;
  longint ignore_until;
  longint last_redirect_cycle;
  longint stall_since;
  longint md_wait_cycles;
  longint ret_wait_cycles;

  function automatic bit core_up();
    return core_seen_ready && rst_low == 0;
  endfunction

  // Expected responses
  typedef struct packed {
    longint    due;
    bit [62:0] idx;
    bit [7:0]  base_idx;
  } prediction_t;

  typedef struct packed {
    longint    due;
    bit        live;
    bit [42:0] pc;
    bit [11:0] hist;
  } redirect_t;

  prediction_t pred_q [$];
  redirect_t   rdr_q [$];
  bit          final_mode;

  // Stimulus modes
  int  pred_mode;
  bit  pred_early;
  bit  [8:0] pred_fixed_idx;
  bit  [7:0] pred_fixed_base;
  bit  pred_bank;
  int  pred_bank_share;
  int  sweep_row;
  bit  random_on;
  bit  random_drain;
  bit  traffic_hold;
  int  random_redirect_rate;
  int  random_write_rate;
  int  random_stray_rate;
  int  random_upper_pool;
  bit  workload_on;
  bit  fetch_on;

  // Owners of this cycle's transfers
  int        md_owner;
  int        ret_owner;
  int        rdr_owner;
  btq_block  md_block;
  btq_record ret_records [$];
  btq_step   script [$];
  btq_step   ret_script [$];
  btq_step   active_step;
  btq_step   active_ret_step;

  event cycle_end;

  // Statistics
  longint md_stall_cycles;
  longint ret_stall_cycles;
  longint write_idle_cycles;
  longint writes_seen;
  longint redirects_seen;
  longint records_seen;
  longint predictions_seen;
  longint mispredicted_blocks;

  // Input defaults
  task automatic drive_idle();
    md_valid = 1'b0;
    pred_valid = 1'b0;
    rdr_valid = 1'b0;
    ret_valid = 2'b00;
    ret_id = '0;
    ret_slot = '0;
    ret_branch = '0;
    ret_taken = '0;
    ret_mispredict = '0;
    ret_end = '0;
  endtask

  task automatic drive_block(btq_block block);
    md_valid = 1'b1;
    md_pc = block.pc;
    md_mask = block.mask;
    md_hist = block.hist;
    md_group = block.group;
    for (int t = 1; t <= TABLES; t++) begin
      md_idx[9 * (t - 1) +: 9] = block.idx[t];
      md_tag[11 * (t - 1) +: 11] = block.tag[t];
    end
    md_uzero = block.uzero[4 * TABLES - 1:0];
    md_block = block;
  endtask

  task automatic drive_records(btq_record records [$]);
    ret_records = records;
    for (int r = 0; r < records.size() && r < 2; r++) begin
      ret_valid[r] = 1'b1;
      ret_id[8 * r +: 8] = records[r].id;
      ret_slot[4 * r +: 4] = 4'(records[r].slot);
      ret_branch[r] = records[r].branch;
      ret_taken[r] = records[r].taken;
      ret_mispredict[r] = records[r].mispredict;
      ret_end[r] = records[r].close;
    end
  endtask

  task automatic drive_prediction(bit [8:0] idx [8], bit [7:0] base_idx);
    pred_valid = 1'b1;
    for (int t = 1; t <= TABLES; t++) pred_idx[9 * (t - 1) +: 9] = idx[t];
    pred_base_idx = base_idx;
  endtask

  // Core cycle: sample and check the outputs, drive the inputs, apply the transfers
  initial begin
    cycle = 0;
    errors = 0;
    finished = 0;
    scan_en = 1'b0;
    test_mode = $test$plusargs("test_mode=1") ? 1'b1 : 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    md_pc = '0;
    md_mask = '0;
    md_hist = '0;
    md_group = '0;
    md_idx = '0;
    md_tag = '0;
    md_uzero = '0;
    pred_idx = '0;
    pred_base_idx = '0;
    rdr_id = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    drive_idle();
    forever begin
      @(negedge clk);
      if (sb == null) continue;
      cycle++;
      sample_outputs();
      track_reset();
      check_outputs();
      drive_idle();
      md_owner = OWNER_NONE;
      ret_owner = OWNER_NONE;
      rdr_owner = OWNER_NONE;
      active_step = null;
      active_ret_step = null;
      drive_script();
      drive_ret_script();
      drive_random();
      drive_workload();
      drive_predictions();
      commit();
      -> cycle_end;
    end
  end

  task automatic sample_outputs();
    s_md_ready = md_ready;
    s_md_id = md_id;
    s_pred_rsp_valid = pred_rsp_valid;
    s_pred_row = pred_row;
    s_pred_base_row = pred_base_row;
    s_rdr_rsp_valid = rdr_rsp_valid;
    s_rdr_rsp_live = rdr_rsp_live;
    s_rdr_rsp_pc = rdr_rsp_pc;
    s_rdr_rsp_hist = rdr_rsp_hist;
    s_ret_ready = ret_ready;
  endtask

  task automatic track_reset();
    if (rst_n !== 1'b1) begin
      rst_low++;
      if (rst_low == 1) begin
        sb.reset();
        pred_q.delete();
        rdr_q.delete();
        ignore_until = cycle + RESET_SETTLE;
        core_seen_ready = 0;
        clear_checked = 0;
        stall_since = -1;
        reset_agents();
      end
      if (rst_low == RESET_SETTLE) outputs_known = 1;
    end else begin
      if (rst_low > 0) release_cycle = cycle;
      rst_low = 0;
      if (!core_seen_ready && outputs_known && s_md_ready === 1'b1) begin
        core_seen_ready = 1;
        ready_cycle = cycle;
        if (cycle - release_cycle < CLEAR_CYCLES)
          error($sformatf("md_ready rose %0d cycles after the core reset ended, before %0d cycles of clearing",
                          cycle - release_cycle, CLEAR_CYCLES));
      end
      if (!core_seen_ready && !clear_checked && outputs_known && cycle - release_cycle > CLEAR_CYCLES + CLEAR_SLACK) begin
        clear_checked = 1;
        error($sformatf("md_ready still low %0d cycles after the core reset ended", cycle - release_cycle));
      end
    end
  endtask

  task automatic check_outputs();
    bit expected;
    prediction_t pred;
    redirect_t rdr;

    // Outputs are zero in reset
    if (rst_low >= RESET_SETTLE) begin
      if (s_md_ready !== 1'b0 || s_md_id !== 8'h00 || s_pred_rsp_valid !== 1'b0 || s_ret_ready !== 1'b0 ||
          s_rdr_rsp_valid !== 1'b0 || s_rdr_rsp_live !== 1'b0 || s_rdr_rsp_pc !== '0 || s_rdr_rsp_hist !== '0 ||
          s_pred_row !== '0 || s_pred_base_row !== '0)
        error("core outputs not zero in reset");
    end

    // Control outputs known once reset has acted
    if (outputs_known && rst_low == 0) begin
      if ($isunknown({s_md_ready, s_md_id, s_pred_rsp_valid, s_rdr_rsp_valid, s_ret_ready}))
        error("unknown value on md_ready, md_id, pred_rsp_valid, rdr_rsp_valid or ret_ready");
    end

    // Prediction responses, exactly 3 cycles after each accepted prediction
    while (pred_q.size() > 0 && pred_q[0].due < cycle) begin
      if (cycle > ignore_until) error("prediction response missing");
      void'(pred_q.pop_front());
    end
    expected = pred_q.size() > 0 && pred_q[0].due == cycle;
    if (outputs_known && cycle > ignore_until && rst_low == 0) begin
      if (s_pred_rsp_valid === 1'b1 && !expected)
        error($sformatf("pred_rsp_valid for the prediction of cycle %0d, which has no response (md_ready first high in cycle %0d, core reset ended in cycle %0d)",
                        cycle - 3, ready_cycle, release_cycle));
      if (expected && s_pred_rsp_valid !== 1'b1) error("pred_rsp_valid missing 3 cycles after a prediction");
      if (s_pred_rsp_valid === 1'b0 && (s_pred_row !== last_pred_row || s_pred_base_row !== last_pred_base_row))
        error("prediction rows changed while pred_rsp_valid is low");
    end
    if (expected) begin
      pred = pred_q.pop_front();
      if (s_pred_rsp_valid === 1'b1) check_rows(pred);
    end
    last_pred_row = s_pred_row;
    last_pred_base_row = s_pred_base_row;

    // Redirect read-back, exactly 3 cycles after the redirect
    while (rdr_q.size() > 0 && rdr_q[0].due < cycle) begin
      if (cycle > ignore_until) error("redirect response missing");
      void'(rdr_q.pop_front());
    end
    expected = rdr_q.size() > 0 && rdr_q[0].due == cycle;
    if (outputs_known && cycle > ignore_until && rst_low == 0) begin
      if (s_rdr_rsp_valid === 1'b1 && !expected) error("rdr_rsp_valid without a live or released redirect 3 cycles before");
      if (expected && s_rdr_rsp_valid !== 1'b1) error("rdr_rsp_valid missing 3 cycles after a redirect");
    end
    if (expected) begin
      rdr = rdr_q.pop_front();
      if (s_rdr_rsp_valid === 1'b1 &&
          (s_rdr_rsp_live !== rdr.live || s_rdr_rsp_pc !== rdr.pc || s_rdr_rsp_hist !== rdr.hist))
        error($sformatf("redirect response live %0b pc %h hist %h, expected live %0b pc %h hist %h",
                        s_rdr_rsp_live, s_rdr_rsp_pc, s_rdr_rsp_hist, rdr.live, rdr.pc, rdr.hist));
    end

    // md_ready falls in the cycle after a redirect
    if (core_up() && last_redirect_cycle == cycle - 1 && s_md_ready === 1'b1)
      error("md_ready high in the cycle after a redirect");

    // Progress of held transfers
    if (md_valid === 1'b1 && s_md_ready !== 1'b1 && core_up()) md_stall_cycles++;
    if (md_valid !== 1'b1 && core_up()) write_idle_cycles++;
    if (md_valid === 1'b1 && s_md_ready !== 1'b1 && core_up()) md_wait_cycles++;
    else md_wait_cycles = 0;
    if (core_up() && s_ret_ready !== 1'b1) ret_stall_cycles++;
    if (ret_valid[0] === 1'b1 && s_ret_ready !== 1'b1 && core_up()) ret_wait_cycles++;
    else ret_wait_cycles = 0;
    if (md_wait_cycles == STALL_LIMIT) begin
      error("md_ready low for too long with a write waiting");
      finish();
    end
    if (ret_wait_cycles == STALL_LIMIT) begin
      error("ret_ready low for too long with records waiting");
      finish();
    end
  endtask

  task automatic check_rows(prediction_t pred);
    for (int t = 0; t <= TABLES; t++) begin
      int index = t == 0 ? int'(pred.base_idx) : int'(pred.idx[9 * (t - 1) +: 9]);
      logic [63:0] seen = t == 0 ? s_pred_base_row : s_pred_row[64 * (t - 1) +: 64];
      bit [63:0] model = sb.row(t, index);
      if ($isunknown(seen)) begin
        error($sformatf("table %0d row %h read back unknown bits %h", t, index, seen));
      end else if (final_mode) begin
        if (seen !== model) error($sformatf("table %0d row %h holds %h, model %h", t, index, seen, model));
      end else if (!sb.observe(t, index, seen)) begin
        error($sformatf("table %0d row %h read %h, which the row never held (model now %h)", t, index, seen, model));
      end
    end
  endtask

  // Transfers of this cycle in the specified order: redirect, write, records
  task automatic commit();
    bit squashing = 0;
    bit [7:0] tail_before = sb.tail;
    bit [7:0] write_id;
    bit live;
    bit [42:0] pc;
    bit [11:0] hist;
    redirect_t rdr;
    prediction_t pred;

    if (rdr_valid === 1'b1 && core_up()) begin
      redirects_seen++;
      last_redirect_cycle = cycle;
      squashing = sb.redirect(rdr_id, live, pc, hist);
      if (squashing) begin
        rdr.due = cycle + 3;
        rdr.live = live;
        rdr.pc = pc;
        rdr.hist = hist;
        rdr_q.push_back(rdr);
      end
    end

    if (md_valid === 1'b1 && s_md_ready === 1'b1) begin
      if (!core_up()) error("write accepted before md_ready first rose after reset");
      if (s_md_id !== tail_before) error($sformatf("md_id %h, expected %h", s_md_id, tail_before));
      write_id = tail_before;
      if (!squashing) begin
        if (sb.live_count() >= QUEUE_DEPTH) error("write accepted with 128 entries live");
        if (sb.upper_stalled() && stall_since >= 0 && cycle > stall_since + UPPER_SLIP)
          error("write accepted while an earlier write waits for an upper-PC entry");
        void'(sb.write(md_block));
        if (sb.upper_stalled() && stall_since < 0) stall_since = cycle;
      end
      writes_seen++;
      written(write_id, squashing);
    end

    if (ret_valid[0] === 1'b1 && s_ret_ready === 1'b1 && rst_low == 0 && outputs_known) begin
      foreach (ret_records[r]) begin
        sb.retire(ret_records[r].id, ret_records[r].slot, ret_records[r].branch, ret_records[r].taken,
                  ret_records[r].mispredict, ret_records[r].close);
        records_seen++;
      end
      retired();
    end
    if (!sb.upper_stalled()) stall_since = -1;

    if (pred_valid === 1'b1 && core_up()) begin
      predictions_seen++;
      pred.due = cycle + 3;
      pred.idx = '0;
      pred.idx[9 * TABLES - 1:0] = pred_idx;
      pred.base_idx = pred_base_idx;
      pred_q.push_back(pred);
    end

    if (rdr_valid === 1'b1 && core_up()) redirected(squashing);
    if (active_step != null) begin
      active_step.done = 1;
      active_step.cycle = cycle;
      active_step.write_id = tail_before;
      void'(script.pop_front());
    end
    if (active_ret_step != null && ret_valid[0] === 1'b1 && s_ret_ready === 1'b1) begin
      active_ret_step.done = 1;
      active_ret_step.cycle = cycle;
      void'(ret_script.pop_front());
    end
  endtask

  // Notifications to the agent that owned a transfer
  task automatic written(bit [7:0] write_id, bit squashed);
    if (md_owner == OWNER_RANDOM) random_written(write_id, squashed);
    if (md_owner == OWNER_WORKLOAD) workload_written(write_id, squashed);
  endtask

  task automatic retired();
    if (ret_owner == OWNER_RANDOM) random_retired();
    if (ret_owner == OWNER_WORKLOAD) workload_retired();
  endtask

  task automatic redirected(bit squashed);
    random_redirected();
    if (rdr_owner == OWNER_WORKLOAD && squashed) workload_redirected();
  endtask

  task automatic reset_agents();
    script.delete();
    ret_script.delete();
    random_reset();
    workload_reset();
  endtask

  // Scripted steps
  task automatic drive_script();
    btq_step step;
    if (script.size() == 0) return;
    step = script[0];
    if (step.idle > 0) begin
      step.idle--;
      return;
    end
    if (!core_up() && !(step.early && rst_low == 0)) return;
    if (step.wait_ready && step.write != null && s_md_ready !== 1'b1) return;
    if (step.wait_ready && step.records.size() > 0 && s_ret_ready !== 1'b1) return;
    if (step.write != null) begin
      drive_block(step.write);
      md_owner = OWNER_SCRIPT;
    end
    if (step.redirect) begin
      rdr_valid = 1'b1;
      rdr_id = step.redirect_id;
      rdr_owner = OWNER_SCRIPT;
    end
    if (step.records.size() > 0) begin
      drive_records(step.records);
      ret_owner = OWNER_SCRIPT;
    end
    if (!step.wait_ready && step.write != null && s_md_ready !== 1'b1) return;
    active_step = step;
  endtask

  // Scripted records, alongside the scripted writes
  task automatic drive_ret_script();
    if (ret_script.size() == 0 || ret_owner != OWNER_NONE || s_ret_ready !== 1'b1) return;
    if (!core_up() && !(ret_script[0].early && rst_low == 0)) return;
    drive_records(ret_script[0].records);
    ret_owner = OWNER_SCRIPT;
    active_ret_step = ret_script[0];
  endtask

  // Random traffic
  btq_block  rnd_write;
  btq_record rnd_held [$];
  btq_record rob_plan [$];
  bit        recorded [256];
  bit [8:0]  recent_idx [16][8];
  bit [7:0]  recent_base [16];
  int        recent_count;
  bit [31:0] upper_pool [8];
  bit [10:0] low_pool [12];
  bit [8:0]  idx_pool [8][6];
  bit [10:0] tag_pool [4];

  // Background predictions
  task automatic drive_predictions();
    bit [8:0] idx [8];
    bit [7:0] base_idx;
    if (pred_mode == PRED_OFF || pred_valid === 1'b1) return;
    if (!core_up() && !pred_early) return;
    foreach (idx[t]) idx[t] = 9'(prng.next());
    base_idx = 8'(prng.next());
    case (pred_mode)
      PRED_RANDOM: begin
        if (recent_count > 0 && prng.chance(600)) begin
          int pick = prng.below(recent_count < 16 ? recent_count : 16);
          foreach (idx[t]) idx[t] = recent_idx[pick][t];
          base_idx = recent_base[pick];
        end
      end
      PRED_BANK: begin
        if (prng.below(100) < pred_bank_share) begin
          foreach (idx[t]) idx[t][8] = pred_bank;
          base_idx[7] = pred_bank;
        end
      end
      PRED_ROW: begin
        if (prng.below(100) < pred_bank_share) begin
          foreach (idx[t]) idx[t] = pred_fixed_idx;
          base_idx = pred_fixed_base;
        end
      end
      PRED_SWEEP: begin
        if (sweep_row >= 512) return;
        foreach (idx[t]) idx[t] = 9'(sweep_row);
        base_idx = 8'(sweep_row);
        sweep_row++;
      end
      default: ;
    endcase
    drive_prediction(idx, base_idx);
  endtask

  task automatic random_setup();
    for (int i = 0; i < 8; i++) upper_pool[i] = prng.next();
    upper_pool[0] = 32'h0000_4000;
    for (int i = 0; i < 12; i++) low_pool[i] = 11'(prng.next());
    low_pool[0] = 11'h002;
    low_pool[1] = 11'h003;
    low_pool[2] = 11'h006;
    low_pool[3] = 11'h007;
    for (int t = 0; t < 8; t++) for (int i = 0; i < 6; i++) idx_pool[t][i] = 9'(prng.next());
    for (int i = 0; i < 4; i++) tag_pool[i] = 11'(prng.next());
  endtask

  task automatic random_reset();
    rnd_write = null;
    rnd_held.delete();
    rob_plan.delete();
    foreach (recorded[i]) recorded[i] = 0;
    recent_count = 0;
  endtask

  function automatic btq_block random_block();
    btq_block block = new();
    block.pc = {upper_pool[prng.below(random_upper_pool)], low_pool[prng.below(12)]};
    if (prng.chance(100)) block.pc[10:0] = 11'(prng.next());
    block.mask = 16'(prng.next() & prng.next());
    block.hist = 12'(prng.next());
    for (int g = 0; g < 4; g++) begin
      int prov = prng.chance(400) ? 0 : 1 + prng.below(TABLES);
      int alt = prov == 0 ? 0 : prng.below(prov);
      block.set_group(g, prov, alt, prng.below(8), prng.below(2));
    end
    for (int t = 1; t <= TABLES; t++) begin
      block.idx[t] = prng.chance(700) ? idx_pool[t][prng.below(6)] : 9'(prng.next());
      if (prng.chance(500)) begin
        int g = prng.below(4);
        block.tag[t] = sb.tagged_rows[t][block.idx[t]][16 * g + 5 +: 11];
      end else begin
        block.tag[t] = tag_pool[prng.below(4)];
      end
    end
    block.uzero = 28'(prng.next() | prng.next());
    return block;
  endfunction

  // Records for one block in retire order; a few blocks get no closing record, so a younger one skips them
  task automatic plan_records(bit [7:0] id);
    int count = prng.below(4);
    int slot = prng.below(6);
    bit close_on_branch = prng.chance(500);
    bit no_close = prng.chance(40);
    for (int i = 0; i < count && slot < 16; i++) begin
      btq_record record = new(id, slot, 1, prng.chance(450), prng.chance(150), 0, cycle + RECORD_GAP);
      if (prng.chance(60) && i > 0) record.slot = rob_plan[rob_plan.size() - 1].slot;
      rob_plan.push_back(record);
      slot += 1 + prng.below(6);
    end
    if (no_close && rob_plan.size() > 0 && rob_plan[rob_plan.size() - 1].id == id) return;
    if (close_on_branch && count > 0) begin
      rob_plan[rob_plan.size() - 1].close = 1;
    end else begin
      btq_record record = new(id, 15, 0, 0, 0, 1, cycle + RECORD_GAP);
      rob_plan.push_back(record);
    end
  endtask

  function automatic btq_record stray_record();
    btq_record record = new(8'(sb.head - 8'd1 - 8'(prng.below(8))), prng.below(16), prng.chance(500), prng.chance(500),
                            prng.chance(300), prng.chance(500), 0);
    if (prng.chance(500)) record.id = 8'(sb.tail + 8'd64 + 8'(prng.below(32)));
    return record;
  endfunction

  task automatic drive_random();
    btq_record picked [$];
    if (!random_on || !core_up() || md_owner != OWNER_NONE) return;

    // write, held until accepted
    if (rnd_write == null && !traffic_hold && !random_drain && prng.chance(random_write_rate)) rnd_write = random_block();
    if (rnd_write != null) begin
      drive_block(rnd_write);
      md_owner = OWNER_RANDOM;
    end

    // records, held until accepted
    if (rnd_held.size() == 0 && (!traffic_hold || random_drain) && prng.chance(800)) begin
      while (picked.size() < 2 && rob_plan.size() > 0 && rob_plan[0].earliest <= cycle) begin
        picked.push_back(rob_plan.pop_front());
        if (!prng.chance(800)) break;
      end
      if (!traffic_hold && prng.chance(random_stray_rate)) begin
        if (picked.size() == 2) void'(picked.pop_back());
        if (picked.size() == 1 && picked[0].close && prng.chance(300)) begin
          btq_record again = new(picked[0].id, prng.below(16), 1, 1, 0, 0, 0);
          picked.push_back(again);
        end else begin
          picked.push_back(stray_record());
        end
      end
      rnd_held = picked;
    end
    if (rnd_held.size() > 0) begin
      drive_records(rnd_held);
      ret_owner = OWNER_RANDOM;
    end

    // redirect to a live entry that no transferred record has passed
    if (!traffic_hold && !random_drain && rdr_owner == OWNER_NONE && prng.chance(random_redirect_rate)) begin
      int live = sb.live_count();
      int first = 0;
      for (int d = live - 1; d >= 0; d--) begin
        if (recorded[8'(sb.head + 8'(d))]) begin
          first = d;
          break;
        end
      end
      if (live > first) begin
        rdr_valid = 1'b1;
        rdr_id = 8'(sb.head + 8'(first + prng.below(live - first)));
        rdr_owner = OWNER_RANDOM;
      end
    end
  endtask

  task automatic random_written(bit [7:0] write_id, bit squashed);
    if (!squashed) begin
      recorded[write_id] = 0;
      plan_records(write_id);
      for (int t = 1; t <= TABLES; t++) recent_idx[recent_count % 16][t] = rnd_write.idx[t];
      recent_base[recent_count % 16] = {rnd_write.pc[1], rnd_write.pc[8:2]};
      recent_count++;
    end
    rnd_write = null;
  endtask

  task automatic random_retired();
    foreach (rnd_held[r]) if (sb.is_live(rnd_held[r].id)) recorded[rnd_held[r].id] = 1;
    rnd_held.delete();
  endtask

  // The front end's retire side flushes on a squash: planned and held records of squashed entries go
  task automatic random_redirected();
    btq_record kept [$];
    foreach (rob_plan[r]) if (sb.is_live(rob_plan[r].id)) kept.push_back(rob_plan[r]);
    rob_plan = kept;
    kept.delete();
    foreach (rnd_held[r]) if (sb.is_live(rnd_held[r].id)) kept.push_back(rnd_held[r]);
    rnd_held = kept;
  endtask

  function automatic bit random_idle();
    return rnd_write == null && rnd_held.size() == 0;
  endfunction

  // Workload front end: one block a cycle on the true path, predictions, metadata, redirects and retire
  btq_program_state fe_state;
  btq_fetch  fe_predicting [$];
  longint    fe_due [$];
  btq_fetch  fe_writing [$];
  btq_fetch  fe_inflight [$];
  btq_fetch  fe_issue;
  btq_fetch  fe_redirect;
  int        fe_records_driven [$];

  task automatic workload_reset();
    fe_predicting.delete();
    fe_due.delete();
    fe_writing.delete();
    fe_inflight.delete();
    fe_issue = null;
    fe_redirect = null;
    if (synthetic != null) fe_state = synthetic.start();
  endtask

  function automatic bit [2:0] entry_ctr(bit [63:0] row, int k);
    return row[16 * k + 2 +: 3];
  endfunction

  // Provider, alternate, counters and useful-zero bits from the rows read for the block
  task automatic workload_metadata(btq_fetch item, logic [64*TABLES-1:0] rows, logic [63:0] base_row);
    btq_block block = new();
    block.pc = item.pc;
    block.mask = item.mask;
    block.hist = item.hist_pointer;
    for (int t = 1; t <= TABLES; t++) begin
      block.idx[t] = item.idx[t];
      block.tag[t] = item.tag[t];
    end
    for (int g = 0; g < 4; g++) begin
      int prov = 0;
      int alt = 0;
      int slot = 4 * g;
      bit [1:0] base_counter;
      bit [2:0] ctr;
      bit provider_dir;
      bit alt_dir;
      for (int s = 4 * g + 3; s >= 4 * g; s--) if (item.mask[s]) slot = s;
      base_counter = base_row[32 * item.pc[0] + 2 * slot +: 2];
      for (int t = TABLES; t >= 1; t--) begin
        bit [63:0] row = rows[64 * (t - 1) +: 64];
        if (row[16 * g + 5 +: 11] == item.tag[t]) begin
          if (prov == 0) prov = t;
          else if (alt == 0) alt = t;
        end
        block.uzero[4 * (t - 1) + g] = row[16 * g +: 2] == 2'b00;
      end
      if (prov != 0) begin
        ctr = entry_ctr(rows[64 * (prov - 1) +: 64], g);
        provider_dir = !ctr[2];
      end else begin
        ctr = {1'b0, base_counter};
        provider_dir = base_counter[1];
      end
      if (alt != 0) alt_dir = !entry_ctr(rows[64 * (alt - 1) +: 64], g)[2];
      else alt_dir = base_counter[1];
      block.set_group(g, prov, alt, int'(ctr), int'(alt_dir));

      // predicted direction of each branch of the group against its outcome
      for (int i = 0; i < item.branches; i++) begin
        int s = item.slot[i];
        bit predicted;
        if (s / 4 != g) continue;
        if (!item.mask[s]) predicted = 0;
        else if (s == slot) predicted = provider_dir;
        else predicted = base_row[32 * item.pc[0] + 2 * s + 1];
        if (predicted != item.taken[i]) item.mispredict[s] = 1'b1;
      end
    end
    item.meta = block;
  endtask

  task automatic drive_workload();
    bit [8:0] idx [8];
    fe_issue = null;
    fe_redirect = null;
    if (!workload_on || !core_up()) return;

    // prediction rows for the oldest block in flight
    if (fe_due.size() > 0 && fe_due[0] == cycle) begin
      btq_fetch item = fe_predicting.pop_front();
      void'(fe_due.pop_front());
      workload_metadata(item, s_pred_rsp_valid === 1'b1 ? s_pred_row : '0, s_pred_rsp_valid === 1'b1 ? s_pred_base_row : '0);
      fe_writing.push_back(item);
    end

    // redirect for the oldest mispredicted block once its branch has executed
    foreach (fe_inflight[i]) begin
      if (fe_inflight[i].mispredict != 0 && !fe_inflight[i].redirect_sent) begin
        if (cycle >= fe_inflight[i].write_cycle + EXEC_DELAY) begin
          rdr_valid = 1'b1;
          rdr_id = fe_inflight[i].id;
          rdr_owner = OWNER_WORKLOAD;
          fe_redirect = fe_inflight[i];
        end
        break;
      end
    end

    // metadata write
    if (fe_writing.size() > 0) begin
      drive_block(fe_writing[0].meta);
      md_owner = OWNER_WORKLOAD;
    end

    // retire in order, two records a cycle
    workload_drive_records();

    // next prediction
    if (fetch_on && fe_predicting.size() + fe_writing.size() < FETCH_DEPTH) begin
      fe_issue = synthetic.fetch(fe_state);
      foreach (idx[t]) idx[t] = fe_issue.idx[t];
      drive_prediction(idx, fe_issue.base_idx);
    end
  endtask

  function automatic btq_record workload_record(btq_fetch item, int index);
    btq_record record;
    if (index < item.branches) begin
      int s = item.slot[index];
      record = new(item.id, s, 1, item.taken[index], item.mispredict[s], index == item.branches - 1 && item.taken[index]);
    end else begin
      record = new(item.id, 15, 0, 0, 0, 1);
    end
    return record;
  endfunction

  function automatic int workload_record_count(btq_fetch item);
    if (item.branches > 0 && item.taken[item.branches - 1]) return item.branches;
    return item.branches + 1;
  endfunction

  task automatic workload_drive_records();
    btq_record records [$];
    int block = 0;
    int index;
    fe_records_driven.delete();
    if (s_ret_ready !== 1'b1) return;
    while (records.size() < 2 && block < fe_inflight.size()) begin
      btq_fetch item = fe_inflight[block];
      if (cycle < item.write_cycle + RETIRE_DELAY) break;
      if (item.mispredict != 0 && !item.redirect_sent) break;
      index = item.records_sent;
      for (int i = 0; i < fe_records_driven.size(); i++) if (fe_records_driven[i] == block) index++;
      if (index >= workload_record_count(item)) begin
        block++;
        continue;
      end
      records.push_back(workload_record(item, index));
      fe_records_driven.push_back(block);
    end
    if (records.size() > 0) begin
      drive_records(records);
      ret_owner = OWNER_WORKLOAD;
    end
  endtask

  task automatic workload_retired();
    foreach (fe_records_driven[i]) fe_inflight[fe_records_driven[i]].records_sent++;
    while (fe_inflight.size() > 0 && fe_inflight[0].records_sent >= workload_record_count(fe_inflight[0]))
      void'(fe_inflight.pop_front());
  endtask

  task automatic workload_written(bit [7:0] write_id, bit squashed);
    btq_fetch item = fe_writing.pop_front();
    if (squashed) return;
    item.id = write_id;
    item.write_cycle = cycle;
    synthetic.learn(item);
    if (item.mispredict != 0) mispredicted_blocks++;
    fe_inflight.push_back(item);
  endtask

  // A redirect squashes every younger block; fetch restarts behind the redirecting block
  task automatic workload_redirected();
    btq_fetch kept [$];
    fe_redirect.redirect_sent = 1;
    foreach (fe_inflight[i]) begin
      kept.push_back(fe_inflight[i]);
      if (fe_inflight[i] == fe_redirect) break;
    end
    fe_inflight = kept;
    fe_predicting.delete();
    fe_due.delete();
    fe_writing.delete();
    fe_issue = null;
    fe_state = fe_redirect.after.copy();
  endtask

  // Predictions issued by the front end join its pipeline after the cycle's transfers
  always @(cycle_end) begin
    if (fe_issue != null && core_up() && workload_on) begin
      fe_predicting.push_back(fe_issue);
      fe_due.push_back(cycle + 3);
    end
    fe_issue = null;
  end

  function automatic bit workload_idle();
    return fe_predicting.size() == 0 && fe_writing.size() == 0 && fe_inflight.size() == 0;
  endfunction

  // APB master; the times of the last access's setup phase and of its apb_pready rising edge
  realtime apb_setup_time;
  realtime apb_ready_time;

  task automatic apb_transfer(bit write, bit [11:0] addr, bit [31:0] wdata, bit start_now,
                              output bit [31:0] rdata, output bit slverr, output bit completed);
    int waited = 0;
    rdata = '0;
    slverr = 0;
    completed = 0;
    if (!start_now) @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    apb_setup_time = $realtime + 5.0;
    @(negedge apb_clk);
    if (apb_rst_n !== 1'b1) begin
      apb_psel = 1'b0;
      return;
    end
    apb_penable = 1'b1;
    forever begin
      @(negedge apb_clk);
      if (apb_rst_n !== 1'b1) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        return;
      end
      if (apb_pready === 1'b1) break;
      waited++;
      if (waited == 400) begin
        error($sformatf("APB access to %h never completed", addr));
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        return;
      end
    end
    apb_ready_time = $realtime - 5.0;
    if ($isunknown({apb_pslverr, apb_prdata})) error($sformatf("APB access to %h completed with unknown bits", addr));
    rdata = apb_prdata;
    slverr = apb_pslverr;
    completed = 1;
    @(posedge apb_clk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // An access while the core is up: response and data against the scoreboard
  task automatic csr_read(bit [11:0] addr, output bit [31:0] data);
    bit [31:0] expected;
    bit expected_error;
    bit slverr;
    bit completed;
    apb_transfer(0, addr, 0, 0, data, slverr, completed);
    expected_error = sb.csr_read(addr, expected);
    if (!completed) error($sformatf("read of %h abandoned", addr));
    else if (slverr != expected_error) error($sformatf("read of %h: PSLVERR %0b, expected %0b", addr, slverr, expected_error));
    else if (slverr && data != 0) error($sformatf("read of %h failed with data %h", addr, data));
  endtask

  task automatic csr_expect(bit [11:0] addr, bit [31:0] expected, string what);
    bit [31:0] data;
    csr_read(addr, data);
    if (data != expected) error($sformatf("%s (%h) reads %h, expected %h", what, addr, data, expected));
  endtask

  task automatic csr_write(bit [11:0] addr, bit [31:0] data);
    bit [31:0] unused;
    bit slverr;
    bit completed;
    bit expected_error;
    apb_transfer(1, addr, data, 0, unused, slverr, completed);
    if (!completed) begin
      error($sformatf("write of %h abandoned", addr));
      return;
    end
    expected_error = sb.csr_write(addr, data);
    if (slverr != expected_error) error($sformatf("write of %h: PSLVERR %0b, expected %0b", addr, slverr, expected_error));
  endtask

  // An access while the core is in reset or clearing: PSLVERR, data 0, no effect
  task automatic csr_refused(bit write, bit [11:0] addr, bit [31:0] wdata, bit start_now, string when);
    bit [31:0] data;
    bit slverr;
    bit completed;
    apb_transfer(write, addr, wdata, start_now, data, slverr, completed);
    if (!completed) error($sformatf("access to %h %s never completed", addr, when));
    else if (!slverr || data != 0) error($sformatf("access to %h %s: PSLVERR %0b data %h, expected PSLVERR", addr, when, slverr, data));
  endtask

  // APB outputs in APB reset
  int apb_low = 0;
  always @(negedge apb_clk) begin
    if (apb_rst_n !== 1'b1) apb_low++;
    else apb_low = 0;
    if (sb != null && apb_low >= 5 && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== '0))
      error("APB outputs not zero in APB reset");
  end

  // Waiting
  task automatic wait_cycles(int count);
    repeat (count) @(cycle_end);
  endtask

  task automatic run_steps(btq_step steps [$]);
    foreach (steps[i]) script.push_back(steps[i]);
    while (script.size() > 0) @(cycle_end);
  endtask

  task automatic run_step(btq_step step);
    btq_step steps [$];
    steps.push_back(step);
    run_steps(steps);
  endtask

  function automatic btq_step write_step(btq_block block);
    btq_step step = new();
    step.write = block;
    return step;
  endfunction

  function automatic btq_step records_step(btq_record first, btq_record second = null);
    btq_step step = new();
    step.records.push_back(first);
    if (second != null) step.records.push_back(second);
    return step;
  endfunction

  function automatic btq_step redirect_step(bit [7:0] id);
    btq_step step = new();
    step.redirect = 1;
    step.redirect_id = id;
    return step;
  endfunction

  function automatic btq_step idle_step(int cycles);
    btq_step step = new();
    step.idle = cycles;
    return step;
  endfunction

  task automatic write_block(btq_block block, output bit [7:0] id);
    btq_step step = write_step(block);
    run_step(step);
    id = step.write_id;
  endtask

  task automatic close_block(bit [7:0] id, int slot = 15, bit branch = 0, bit taken = 0, bit mispredict = 0);
    btq_record record = new(id, slot, branch, taken, mispredict, 1);
    run_step(records_step(record));
  endtask

  // Resets
  task automatic boot();
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (12) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_ready();
  endtask

  task automatic wait_core_ready();
    int waited = 0;
    while (!core_seen_ready) begin
      @(cycle_end);
      waited++;
      if (waited == 2000) begin
        error("md_ready never rose after reset");
        finish();
      end
    end
  endtask

  // Quiesce: no new writes, records or redirects until the design has caught up with the scoreboard
  task automatic quiesce(string where);
    bit [31:0] status;
    bit [31:0] trained;
    bit [31:0] dropped;
    bit [31:0] expected;
    bit caught_up = 0;
    int waited = 0;
    traffic_hold = 1;
    while (!random_idle() || script.size() > 0 || ret_script.size() > 0) begin
      @(cycle_end);
      waited++;
      if (waited == STALL_LIMIT) begin
        error($sformatf("%s: pending transfers never completed", where));
        break;
      end
    end
    wait_cycles(8);
    for (int poll = 0; poll < 40 && !caught_up; poll++) begin
      csr_read(CSR_STATUS, status);
      csr_read(CSR_TRAINED, trained);
      csr_read(CSR_DROPPED_BLOCKS, dropped);
      caught_up = status[15:8] == 8'(sb.live_count()) && status[20:16] == 5'(sb.upper_held()) && !status[24] &&
                  trained == sb.trained && dropped == sb.dropped_blocks;
      if (!caught_up) wait_cycles(100);
    end
    if (!caught_up) begin
      error($sformatf("%s: STATUS %h TRAINED %0d DROPPED %0d never reached live %0d held %0d trained %0d dropped %0d",
                      where, status, trained, dropped, sb.live_count(), sb.upper_held(), sb.trained, sb.dropped_blocks));
      return;
    end
    wait_cycles(64);
    check_registers(where);
  endtask

  task automatic check_registers(string where);
    bit [31:0] data;
    bit [31:0] expected;
    for (int addr = 0; addr <= 'h30; addr += 4) begin
      csr_read(12'(addr), data);
      void'(sb.csr_read(12'(addr), expected));
      if (data != expected) error($sformatf("%s: register %h reads %h, model %h", where, addr, data, expected));
    end
  endtask

  // Final comparison of every table row through the prediction port
  task automatic check_tables(string where);
    int saved_mode = pred_mode;
    pred_mode = PRED_OFF;
    wait_cycles(400);
    final_mode = 1;
    sweep_row = 0;
    pred_mode = PRED_SWEEP;
    while (sweep_row < 512) @(cycle_end);
    wait_cycles(6);
    final_mode = 0;
    pred_mode = saved_mode;
    $display("%s: tables compared, %0d trained, %0d allocations, %0d sweeps", where, sb.trained, sb.allocs, sb.sweeps);
  endtask

  // Drain the random traffic: every live entry is closed, then the design catches up
  task automatic drain_random(string where);
    int waited = 0;
    random_drain = 1;
    while (sb.live_count() > 0 || !random_idle()) begin
      @(cycle_end);
      waited++;
      if (waited == 20000) begin
        error($sformatf("%s: queue never drained, %0d live", where, sb.live_count()));
        break;
      end
      if (rob_plan.size() == 0 && rnd_held.size() == 0 && sb.live_count() > 0) begin
        btq_record record = new(8'(sb.tail - 8'd1), 15, 0, 0, 0, 1, 0);
        rob_plan.push_back(record);
      end
    end
    quiesce(where);
    random_drain = 0;
  endtask

  `include "tb/tb_oder_btq_tests.svh"

  // Run selection and watchdog
  initial begin
    real watchdog_us;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    watchdog_us = 80.0;
    // 250 core resets during APB accesses
    if (test_name == "core_reset") watchdog_us = 250.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    sb = new(TABLES);
    prng = new(seed);
    synthetic = new(TABLES);
    fe_state = synthetic.start();
    rst_low = 0;
    outputs_known = 0;
    core_seen_ready = 0;
    clear_checked = 0;
    release_cycle = 0;
    ready_cycle = 0;
    ignore_until = 0;
    last_redirect_cycle = -10;
    stall_since = -1;
    md_wait_cycles = 0;
    ret_wait_cycles = 0;
    final_mode = 0;
    pred_mode = PRED_OFF;
    pred_early = 0;
    pred_bank = 0;
    pred_bank_share = 100;
    sweep_row = 512;
    random_on = 0;
    random_drain = 0;
    traffic_hold = 0;
    random_redirect_rate = 15;
    random_write_rate = 700;
    random_stray_rate = 20;
    random_upper_pool = 6;
    workload_on = 0;
    fetch_on = 0;
    writes_seen = 0;
    redirects_seen = 0;
    records_seen = 0;
    predictions_seen = 0;
    mispredicted_blocks = 0;
    md_stall_cycles = 0;
    ret_stall_cycles = 0;
    write_idle_cycles = 0;
    random_setup();
    random_reset();
    workload_reset();
    fork
      begin
        #(watchdog_us * 1000.0);
        error($sformatf("watchdog: run %s did not end within %0.1f us", test_name, watchdog_us));
        finish();
      end
      begin
        run_test();
        $display("run %s: %0d cycles, %0d writes, %0d predictions, %0d redirects, %0d records",
                 test_name, cycle, writes_seen, predictions_seen, redirects_seen, records_seen);
        finish();
      end
    join_none
  end
endmodule
