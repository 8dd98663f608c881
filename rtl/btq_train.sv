// Training decode for completed blocks.
// Completed blocks from retire wait in a two-entry input queue, are decoded one per cycle into
// at most one request per table lane, and issue when every lane they need has credit for its
// input queue. An aging sweep is a barrier in this stream: after the block that completes the
// aging period, every tagged lane receives AGE requests for all 512 rows before the next block
// issues. Requests leave from registers because they fan out to every lane.
module btq_train #(
  parameter int NUM_TABLES = 7,
  parameter int LANE_QUEUE_DEPTH = 6
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      blk_valid,
  output logic                      blk_ready,
  input  logic [10:0]               blk_pc_low,
  input  logic [39:0]               blk_group,
  input  logic [9*NUM_TABLES-1:0]   blk_idx,
  input  logic [11*NUM_TABLES-1:0]  blk_tag,
  input  logic [4*NUM_TABLES-1:0]   blk_uzero,
  input  logic [15:0]               blk_branch,
  input  logic [15:0]               blk_taken,
  input  logic                      blk_mis_valid,
  input  logic [3:0]                blk_mis_slot,

  input  logic                      train_enable,
  input  logic                      alloc_enable,
  input  logic                      age_enable,
  input  logic [16:0]               aging_period,

  output logic [NUM_TABLES:0]       req_valid,
  output logic [7:0]                req_base_row,
  output logic                      req_base_half,
  output logic [15:0]               req_base_move,
  output logic [15:0]               req_base_dir,
  output logic [9*NUM_TABLES-1:0]   req_row,
  output logic [11*NUM_TABLES-1:0]  req_tag,
  output logic [8*NUM_TABLES-1:0]   req_op,
  output logic [4*NUM_TABLES-1:0]   req_dir,
  output logic [4*NUM_TABLES-1:0]   req_up,
  output logic [4*NUM_TABLES-1:0]   req_down,
  input  logic [NUM_TABLES:0]       credit,

  output logic                      ev_trained,
  output logic                      ev_dropped_block,
  output logic                      ev_sweep,
  output logic                      sweep_active
);

  localparam int T = NUM_TABLES;
  localparam int CREDIT_W = $clog2(LANE_QUEUE_DEPTH + 1);

  localparam logic [1:0] OP_NONE = 2'd0;
  localparam logic [1:0] OP_UPDATE = 2'd1;
  localparam logic [1:0] OP_ALLOCATE = 2'd2;
  localparam logic [1:0] OP_AGE = 2'd3;

  typedef struct packed {
    logic [8:0]       pc;
    logic [3:0][2:0]  prov;
    logic [3:0]       prov_dir;
    logic [3:0]       alt_dir;
    logic [9*T-1:0]   idx;
    logic [11*T-1:0]  tag;
    logic [4*T-1:0]   uzero;
    logic [15:0]      branch;
    logic [15:0]      taken;
    logic             mis_valid;
    logic [3:0]       mis_slot;
  } block_t;

  typedef struct packed {
    logic [8:0]  row;
    logic [10:0] tag;
    logic [7:0]  op;
    logic [3:0]  dir;
    logic [3:0]  up;
    logic [3:0]  down;
  } tag_request_t;

  typedef struct packed {
    logic [7:0]  row;
    logic        half;
    logic [15:0] move;
    logic [15:0] dir;
  } base_request_t;

  // Block fields used by training
  block_t incoming;

  always_comb begin
    incoming.pc = blk_pc_low[8:0];
    for (int g = 0; g < 4; g++) begin
      incoming.prov[g] = blk_group[10*g+7 +: 3];
      incoming.alt_dir[g] = blk_group[10*g];
      if (blk_group[10*g+7 +: 3] == 3'd0) begin
        incoming.prov_dir[g] = blk_group[10*g+2];
      end else begin
        incoming.prov_dir[g] = !blk_group[10*g+3];
      end
    end
    incoming.idx = blk_idx;
    incoming.tag = blk_tag;
    incoming.uzero = blk_uzero;
    incoming.branch = blk_branch;
    incoming.taken = blk_taken;
    incoming.mis_valid = blk_mis_valid;
    incoming.mis_slot = blk_mis_slot;
  end

  // Input queue
  logic   queue_valid0;
  logic   queue_valid1;
  block_t queue_entry0;
  block_t queue_entry1;
  logic   push;
  logic   pop;
  logic   load_entry0;
  logic   load_entry1;
  logic   clk_entry0;
  logic   clk_entry1;

  assign blk_ready = !queue_valid1;
  assign push = blk_valid && !queue_valid1;
  assign load_entry0 = (push && (!queue_valid0 || pop)) || (pop && queue_valid1);
  assign load_entry1 = push && queue_valid0 && !pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid0 <= 1'b0;
      queue_valid1 <= 1'b0;
    end else begin
      queue_valid0 <= push || queue_valid1 || (queue_valid0 && !pop);
      queue_valid1 <= (queue_valid1 && !pop) || (push && queue_valid0 && !pop);
    end
  end

  btq_clock_gate u_gate_entry0 (
    .clk         (clk),
    .enable      (load_entry0),
    .test_enable (scan_en),
    .gated_clk   (clk_entry0)
  );

  btq_clock_gate u_gate_entry1 (
    .clk         (clk),
    .enable      (load_entry1),
    .test_enable (scan_en),
    .gated_clk   (clk_entry1)
  );

  always_ff @(posedge clk_entry0) begin
    if (queue_valid1) begin
      queue_entry0 <= queue_entry1;
    end else begin
      queue_entry0 <= incoming;
    end
  end

  always_ff @(posedge clk_entry1) begin
    queue_entry1 <= incoming;
  end

  // Group outcome
  block_t     head;
  logic [3:0] group_branch;
  logic [3:0] group_taken;
  logic [3:0] useful_change;
  logic [3:0] useful_up;

  assign head = queue_entry0;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_branch[g] = |head.branch[4*g +: 4];
      group_taken[g] = |(head.branch[4*g +: 4] & head.taken[4*g +: 4]);
      useful_change[g] = head.prov_dir[g] != head.alt_dir[g];
      useful_up[g] = head.prov_dir[g] == group_taken[g];
    end
  end

  // Allocation candidates and LFSR choice
  logic [15:0] lfsr;
  logic [15:0] lfsr_next;
  logic [1:0]  mis_group;
  logic [2:0]  mis_prov;
  logic        alloc_dir;
  logic [T:1]  candidate;
  logic [T:1]  first_candidate;
  logic [T:1]  second_candidate;
  logic [T:1]  alloc_table;
  logic        alloc_attempt;

  assign lfsr_next = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
  assign mis_group = head.mis_slot[3:2];
  assign mis_prov = head.prov[mis_group];
  assign alloc_dir = head.taken[head.mis_slot];

  always_comb begin
    for (int t = 1; t <= T; t++) begin
      candidate[t] = (3'(t) > mis_prov) && head.uzero[4*(t-1) + int'(mis_group)];
    end
  end

  logic [T:1] later_candidate;

  assign first_candidate = candidate & (~candidate + 1'b1);
  assign later_candidate = candidate & ~first_candidate;
  assign second_candidate = later_candidate & (~later_candidate + 1'b1);

  assign alloc_attempt = train_enable && alloc_enable && head.mis_valid && (|candidate);

  always_comb begin
    if (lfsr_next[1:0] != 2'd0 || second_candidate == '0) begin
      alloc_table = first_candidate;
    end else begin
      alloc_table = second_candidate;
    end
  end

  // Lane requests of the head block
  logic [3:0]    update_entry [1:T];
  logic [3:0]    allocate_entry [1:T];
  tag_request_t  tag_decoded [1:T];
  base_request_t base_decoded;
  logic [T:0]    need_decoded;

  always_comb begin
    for (int t = 1; t <= T; t++) begin
      for (int g = 0; g < 4; g++) begin
        update_entry[t][g] = train_enable && group_branch[g] && (head.prov[g] == 3'(t));
        allocate_entry[t][g] = alloc_attempt && alloc_table[t] && (mis_group == 2'(g));
      end
    end
  end

  always_comb begin
    for (int t = 1; t <= T; t++) begin
      tag_decoded[t].row = head.idx[9*(t-1) +: 9];
      tag_decoded[t].tag = head.tag[11*(t-1) +: 11];
      for (int g = 0; g < 4; g++) begin
        if (update_entry[t][g]) begin
          tag_decoded[t].op[2*g +: 2] = OP_UPDATE;
          tag_decoded[t].dir[g] = group_taken[g];
        end else if (allocate_entry[t][g]) begin
          tag_decoded[t].op[2*g +: 2] = OP_ALLOCATE;
          tag_decoded[t].dir[g] = alloc_dir;
        end else begin
          tag_decoded[t].op[2*g +: 2] = OP_NONE;
          tag_decoded[t].dir[g] = 1'b0;
        end
        tag_decoded[t].up[g] = update_entry[t][g] && useful_change[g] && useful_up[g];
        tag_decoded[t].down[g] = update_entry[t][g] && useful_change[g] && !useful_up[g];
      end
    end
  end

  always_comb begin
    base_decoded.row = {head.pc[1], head.pc[8:2]};
    base_decoded.half = head.pc[0];
    base_decoded.dir = head.taken;
    for (int s = 0; s < 16; s++) begin
      base_decoded.move[s] = train_enable && head.branch[s] && (head.prov[s/4] == 3'd0);
    end
  end

  always_comb begin
    need_decoded[0] = |base_decoded.move;
    for (int t = 1; t <= T; t++) begin
      need_decoded[t] = |(update_entry[t] | allocate_entry[t]);
    end
  end

  // Decoded block register
  logic          decoded_valid;
  logic          decoded_trained;
  logic [T:0]    decoded_need;
  tag_request_t  tag_request [1:T];
  base_request_t base_request;
  logic          clk_decoded;

  logic [CREDIT_W-1:0] credit_count [0:T];
  logic [T:0]          credit_available;
  logic                block_stall;
  logic                issue_block;
  logic                issue_age;

  assign pop = queue_valid0 && (!decoded_valid || issue_block);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decoded_valid <= 1'b0;
      decoded_trained <= 1'b0;
      decoded_need <= '0;
      lfsr <= 16'hACE1;
    end else begin
      if (pop) begin
        decoded_valid <= 1'b1;
        decoded_trained <= train_enable;
        decoded_need <= need_decoded;
      end else if (issue_block) begin
        decoded_valid <= 1'b0;
        decoded_need <= '0;
      end
      if (pop && alloc_attempt) begin
        lfsr <= lfsr_next;
      end
    end
  end

  btq_clock_gate u_gate_decoded (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (clk_decoded)
  );

  always_ff @(posedge clk_decoded) begin
    tag_request <= tag_decoded;
    base_request <= base_decoded;
  end

  // Credit check and issue
  always_comb begin
    for (int l = 0; l <= T; l++) begin
      credit_available[l] = credit_count[l] != '0;
    end
  end

  assign block_stall = |(decoded_need & ~credit_available);
  assign issue_block = decoded_valid && !sweep_active && !block_stall;
  assign issue_age = sweep_active && (&credit_available[T:1]);

  logic [T:0] lane_load;

  always_comb begin
    lane_load[0] = issue_block && decoded_need[0];
    for (int t = 1; t <= T; t++) begin
      lane_load[t] = (issue_block && decoded_need[t]) || issue_age;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l <= T; l++) begin
      if (!rst_n) begin
        credit_count[l] <= CREDIT_W'(LANE_QUEUE_DEPTH);
      end else if (lane_load[l] && !credit[l]) begin
        credit_count[l] <= credit_count[l] - 1'b1;
      end else if (!lane_load[l] && credit[l]) begin
        credit_count[l] <= credit_count[l] + 1'b1;
      end
    end
  end

  // Aging period and sweep
  logic [16:0] trained_count;
  logic [16:0] period_last;
  logic [8:0]  sweep_row;
  logic        sweep_due;
  logic        sweep_last;

  // The period less one is kept in a register so that the issue path holds a single compare
  assign sweep_due = age_enable && (trained_count >= period_last);
  assign sweep_last = sweep_row == 9'd511;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      period_last <= 17'd65535;
    end else begin
      period_last <= aging_period - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trained_count <= '0;
      sweep_active <= 1'b0;
      sweep_row <= '0;
    end else begin
      if (issue_block && decoded_trained) begin
        if (sweep_due) begin
          trained_count <= '0;
          sweep_active <= 1'b1;
        end else if (trained_count != '1) begin
          trained_count <= trained_count + 1'b1;
        end
      end
      if (issue_age) begin
        sweep_row <= sweep_row + 1'b1;
        if (sweep_last) begin
          sweep_active <= 1'b0;
        end
      end
    end
  end

  // Events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_trained <= 1'b0;
      ev_dropped_block <= 1'b0;
      ev_sweep <= 1'b0;
    end else begin
      ev_trained <= issue_block && decoded_trained;
      ev_dropped_block <= issue_block && !decoded_trained;
      ev_sweep <= issue_age && sweep_last;
    end
  end

  // Request output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= '0;
    end else begin
      req_valid <= lane_load;
    end
  end

  logic clk_base_out;

  btq_clock_gate u_gate_base_out (
    .clk         (clk),
    .enable      (lane_load[0]),
    .test_enable (scan_en),
    .gated_clk   (clk_base_out)
  );

  always_ff @(posedge clk_base_out) begin
    req_base_row <= base_request.row;
    req_base_half <= base_request.half;
    req_base_move <= base_request.move;
    req_base_dir <= base_request.dir;
  end

  for (genvar t = 1; t <= T; t++) begin : gen_out
    logic         clk_tag_out;
    tag_request_t out;

    btq_clock_gate u_gate_out (
      .clk         (clk),
      .enable      (lane_load[t]),
      .test_enable (scan_en),
      .gated_clk   (clk_tag_out)
    );

    // Sweep requests replace the payload, selected by the sweep flag itself
    always_ff @(posedge clk_tag_out) begin
      // Alternate banks from one step to the next, so that both banks of a lane
      // share a sweep and it takes about 512 cycles instead of 1,024.
      if (sweep_active) begin
        out.row <= {sweep_row[0], sweep_row[8:1]};
        out.tag <= '0;
        out.op <= {4{OP_AGE}};
        out.dir <= '0;
        out.up <= '0;
        out.down <= '0;
      end else begin
        out <= tag_request[t];
      end
    end

    assign req_row[9*(t-1) +: 9] = out.row;
    assign req_tag[11*(t-1) +: 11] = out.tag;
    assign req_op[8*(t-1) +: 8] = out.op;
    assign req_dir[4*(t-1) +: 4] = out.dir;
    assign req_up[4*(t-1) +: 4] = out.up;
    assign req_down[4*(t-1) +: 4] = out.down;
  end

endmodule
