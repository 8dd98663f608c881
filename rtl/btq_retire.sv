// Retire pairing: up to two retire records a cycle are checked against the open entries (after a
// redirect of the same cycle) and then applied, in order, to the outcome of their entry in a
// four-entry read-ahead buffer. A closing record closes its entry and every older open entry; the
// closed entries leave the buffer from the head, one a cycle, as blocks for btq_train.
module btq_retire #(
  parameter int NUM_TABLES = 7
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic [1:0]                ret_valid,
  output logic                      ret_ready,
  input  logic [15:0]               ret_id,
  input  logic [7:0]                ret_slot,
  input  logic [1:0]                ret_branch,
  input  logic [1:0]                ret_taken,
  input  logic [1:0]                ret_mispredict,
  input  logic [1:0]                ret_end,

  output logic [7:0]                head_id,
  output logic [7:0]                open_id,
  output logic [7:0]                count_id,
  input  logic [7:0]                open_count,
  input  logic                      squash,
  input  logic                      squash_released,
  input  logic [7:0]                squash_id,
  input  logic                      ahead_valid,
  input  logic [255:0]              ahead_entry,

  output logic                      blk_valid,
  input  logic                      blk_ready,
  output logic [10:0]               blk_pc_low,
  output logic [15:0]               blk_mask,
  output logic [39:0]               blk_group,
  output logic [9*NUM_TABLES-1:0]   blk_idx,
  output logic [11*NUM_TABLES-1:0]  blk_tag,
  output logic [4*NUM_TABLES-1:0]   blk_uzero,
  output logic [15:0]               blk_branch,
  output logic [15:0]               blk_taken,
  output logic                      blk_mis_valid,
  output logic [3:0]                blk_mis_slot,

  output logic [1:0]                ev_ret_skipped,
  output logic [1:0]                ev_ret_stray
);

  localparam int IDX_AT   = 83;
  localparam int TAG_AT   = IDX_AT + 9 * NUM_TABLES;
  localparam int UZERO_AT = TAG_AT + 11 * NUM_TABLES;

  typedef struct packed {
    logic [7:0]  id;
    logic [3:0]  slot;
    logic        branch;
    logic        taken;
    logic        mispredict;
    logic        closing;
  } record_t;

  typedef struct packed {
    logic [4*NUM_TABLES-1:0]   uzero;
    logic [11*NUM_TABLES-1:0]  tag;
    logic [9*NUM_TABLES-1:0]   idx;
    logic [39:0]               group;
    logic [15:0]               mask;
    logic [10:0]               pc_low;
  } entry_t;

  logic [7:0]   ahead_end;
  logic [7:0]   buffered;

  assign buffered = ahead_end - head_id;

  // Buffered entries and their outcome
  entry_t       entry [4];
  logic [15:0]  slot_branch [4];
  logic [15:0]  slot_taken [4];
  logic [15:0]  slot_miss [4];
  logic [3:0]   closed;
  logic [3:0]   skipped;

  // Record input register
  logic [1:0]   fresh_valid;
  logic [1:0]   fresh_valid_next;
  record_t      fresh [2];
  logic         record_clk;

  assign fresh_valid_next = ret_ready ? ret_valid : 2'b00;

  btq_clock_gate u_gate_record (
    .clk         (clk),
    .enable      (ret_ready && ret_valid != 2'b00),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_valid <= 2'b00;
    end else begin
      fresh_valid <= fresh_valid_next;
    end
  end

  always_ff @(posedge record_clk) begin
    for (int r = 0; r < 2; r++) begin
      fresh[r].id <= ret_id[8*r +: 8];
      fresh[r].slot <= ret_slot[4*r +: 4];
      fresh[r].branch <= ret_branch[r];
      fresh[r].taken <= ret_taken[r];
      fresh[r].mispredict <= ret_mispredict[r];
      fresh[r].closing <= ret_end[r];
    end
  end

  // Liveness of new records. A redirect of the same cycle is applied first, and record 1 sees
  // the effect of record 0. Both cases of the redirect are compared before it is classified.
  logic [7:0]   squash_distance;
  logic [7:0]   fresh_distance [2];
  logic [1:0]   fresh_kept;
  logic [1:0]   fresh_open;
  logic [1:0]   fresh_live;
  logic         fresh_after;
  logic [1:0]   stray_count;
  logic [7:0]   open_fresh;
  logic         fresh_close;

  always_comb begin
    squash_distance = squash_id - open_id;
    for (int r = 0; r < 2; r++) begin
      fresh_distance[r] = fresh[r].id - open_id;
      fresh_open[r] = fresh_distance[r] < open_count;
      fresh_kept[r] = !squash_released && fresh_distance[r] <= squash_distance;
    end
    fresh_after = fresh_distance[1] > fresh_distance[0];
    fresh_live[0] = fresh_valid[0] && (squash ? fresh_kept[0] : fresh_open[0]);
    fresh_live[1] = fresh_valid[1] && (squash ? fresh_kept[1] : fresh_open[1])
                    && !(fresh_live[0] && fresh[0].closing && !fresh_after);
    stray_count = 2'(fresh_valid[0] && !fresh_live[0]) + 2'(fresh_valid[1] && !fresh_live[1]);
    fresh_close = (fresh_live[0] && fresh[0].closing) || (fresh_live[1] && fresh[1].closing);
    open_fresh = open_id;
    if (fresh_live[0] && fresh[0].closing) begin
      open_fresh = fresh[0].id + 8'd1;
    end
    if (fresh_live[1] && fresh[1].closing) begin
      open_fresh = fresh[1].id + 8'd1;
    end
  end

  // Squash measured from the head
  logic [7:0]   open_from_head;
  logic [7:0]   squash_from_head;
  logic [7:0]   squash_tail;

  always_comb begin
    open_from_head = open_id - head_id;
    squash_from_head = squash_id - head_id;
    squash_tail = squash_released ? open_id : squash_id + 8'd1;
  end

  // Records in order: those waiting for their entry, then the new live ones. Their distance from
  // the head is taken before they are put in order.
  logic [3:0]   wait_valid;
  logic [3:0]   wait_dead;
  record_t      wait_record [4];
  logic [2:0]   wait_count;
  record_t      candidate [6];
  logic [7:0]   candidate_distance [6];
  logic [5:0]   candidate_squashed;
  logic [5:0]   candidate_buffered;
  logic [5:0]   candidate_gone;
  logic [5:0]   candidate_closed;
  logic [5:0]   candidate_dead;
  logic [2:0]   pick [4];
  logic [3:0]   queue_valid;
  logic [3:0]   queue_dead;
  logic [1:0]   queue_buffered;
  logic [1:0]   queue_gone;
  logic [1:0]   queue_closed;
  logic [1:0]   queue_place [2];
  record_t      queue [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      candidate[i] = wait_record[i];
    end
    candidate[4] = fresh_live[0] ? fresh[0] : fresh[1];
    candidate[5] = fresh[1];
    for (int c = 0; c < 6; c++) begin
      candidate_distance[c] = candidate[c].id - head_id;
      if (squash_released) begin
        candidate_squashed[c] = squash && candidate_distance[c] >= open_from_head;
      end else begin
        candidate_squashed[c] = squash && candidate_distance[c] > squash_from_head;
      end
      candidate_buffered[c] = candidate_distance[c] < buffered;
      candidate_gone[c] = candidate_distance[c][7];
      candidate_closed[c] = closed[candidate[c].id[1:0]];
    end
    for (int i = 0; i < 4; i++) begin
      candidate_dead[i] = wait_dead[i] || candidate_squashed[i];
    end
    candidate_dead[4] = 1'b0;
    candidate_dead[5] = 1'b0;
    wait_count = 3'(wait_valid[0]) + 3'(wait_valid[1]) + 3'(wait_valid[2]) + 3'(wait_valid[3]);
    for (int i = 0; i < 4; i++) begin
      if (wait_valid[i]) begin
        pick[i] = 3'(i);
        queue_valid[i] = 1'b1;
      end else if (i == int'(wait_count)) begin
        pick[i] = 3'd4;
        queue_valid[i] = |fresh_live;
      end else if (i == int'(wait_count) + 1) begin
        pick[i] = 3'd5;
        queue_valid[i] = &fresh_live;
      end else begin
        pick[i] = 3'd5;
        queue_valid[i] = 1'b0;
      end
      queue[i] = candidate[pick[i]];
      queue_dead[i] = candidate_dead[pick[i]];
    end
    for (int q = 0; q < 2; q++) begin
      queue_buffered[q] = candidate_buffered[pick[q]];
      queue_gone[q] = candidate_gone[pick[q]];
      queue_closed[q] = candidate_closed[pick[q]];
      queue_place[q] = candidate_distance[pick[q]][1:0];
    end
  end

  // Application of the two oldest records
  logic [1:0]   front_consume;
  logic [1:0]   front_apply;
  logic         front_wait;
  logic         close_all;
  logic         close_head;
  logic [1:0]   consumed;
  logic [1:0]   head_slot;

  assign head_slot = head_id[1:0];

  always_comb begin
    front_consume[0] = queue_valid[0] && (queue_dead[0] || queue_gone[0] || queue_buffered[0]);
    front_apply[0] = queue_valid[0] && !queue_dead[0] && queue_buffered[0] && !queue_closed[0];
    front_consume[1] = front_consume[0] && queue_valid[1]
                       && (queue_dead[1] || queue_gone[1] || queue_buffered[1]);
    front_apply[1] = front_consume[0] && queue_valid[1] && !queue_dead[1] && queue_buffered[1]
                     && !queue_closed[1];
    front_wait = queue_valid[0] && !front_consume[0];
    close_all = front_wait && queue[0].closing;
    close_head = front_wait && !queue[0].closing && buffered == 8'd4 && !closed[head_slot];
    consumed = 2'(front_consume[0]) + 2'(front_consume[1]);
  end

  // A record whose entry is further than the buffer reaches waits at the front. If it closes its
  // block, every buffered entry is older and closed now. If it does not, and four open entries
  // fill the buffer, the oldest is closed as skipped so that the read-ahead can reach the entry.
  logic [3:0]   arrive;
  logic [3:0]   close_set;
  logic [3:0]   skip_set;
  logic [3:0]   own_close;
  logic [1:0]   place;
  logic         slot_buffered;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      arrive[j] = ahead_valid && ahead_end[1:0] == 2'(j);
      place = 2'(j) - head_slot;
      slot_buffered = 8'(place) < buffered;
      own_close[j] = 1'b0;
      skip_set[j] = 1'b0;
      for (int q = 0; q < 2; q++) begin
        if (front_apply[q] && queue[q].closing) begin
          if (queue[q].id[1:0] == 2'(j)) begin
            own_close[j] = 1'b1;
          end
          if (slot_buffered && place < queue_place[q]) begin
            skip_set[j] = 1'b1;
          end
        end
      end
      if (close_all && slot_buffered) begin
        skip_set[j] = 1'b1;
      end
      if (close_head && head_slot == 2'(j)) begin
        skip_set[j] = 1'b1;
      end
      close_set[j] = own_close[j] || skip_set[j];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed <= 4'd0;
      skipped <= 4'd0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        if (arrive[j]) begin
          closed[j] <= 1'b0;
          skipped[j] <= 1'b0;
        end else begin
          closed[j] <= closed[j] || close_set[j];
          skipped[j] <= skipped[j] || (skip_set[j] && !closed[j] && !own_close[j]);
        end
      end
    end
  end

  // Branch outcome per slot
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (arrive[j]) begin
        slot_branch[j] <= 16'd0;
        slot_taken[j] <= 16'd0;
        slot_miss[j] <= 16'd0;
      end else begin
        for (int q = 0; q < 2; q++) begin
          if (front_apply[q] && queue[q].branch && queue[q].id[1:0] == 2'(j)) begin
            slot_branch[j][queue[q].slot] <= 1'b1;
            slot_taken[j][queue[q].slot] <= queue[q].taken;
            slot_miss[j][queue[q].slot] <= queue[q].mispredict;
          end
        end
      end
    end
  end

  // Entry data from the read-ahead
  entry_t       ahead_fields;

  always_comb begin
    ahead_fields.pc_low = ahead_entry[10:0];
    ahead_fields.mask = ahead_entry[30:15];
    ahead_fields.group = ahead_entry[82:43];
    ahead_fields.idx = ahead_entry[IDX_AT +: 9*NUM_TABLES];
    ahead_fields.tag = ahead_entry[TAG_AT +: 11*NUM_TABLES];
    ahead_fields.uzero = ahead_entry[UZERO_AT +: 4*NUM_TABLES];
  end

  for (genvar j = 0; j < 4; j++) begin : gen_entry
    logic   entry_clk;
    entry_t fields;

    btq_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (arrive[j]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fields <= ahead_fields;
    end

    assign entry[j] = fields;
  end

  // Waiting records
  logic [3:0]   wait_valid_next;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      wait_valid_next[i] = (i + int'(consumed) < 4) ? queue_valid[i + int'(consumed)] : 1'b0;
    end
  end

  // The queue holds four records: those that wait, from bit 0 up, then the two fresh ones. Records
  // taken now join it in the next cycle behind the records that wait then, so ret_ready stays high
  // only while both groups hold at most two records together. No record is assumed to be applied in
  // that cycle, since that would bring its compare into this path.
  logic         ready_next;

  always_comb begin
    ready_next = !wait_valid_next[0]
                 || (!wait_valid_next[1] && !(&fresh_valid_next))
                 || (!wait_valid_next[2] && !(|fresh_valid_next));
  end

  logic         wait_clk;

  btq_clock_gate u_gate_wait (
    .clk         (clk),
    .enable      (|queue_valid),
    .test_enable (scan_en),
    .gated_clk   (wait_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_valid <= 4'd0;
      ret_ready <= 1'b0;
    end else begin
      wait_valid <= wait_valid_next;
      ret_ready <= ready_next;
    end
  end

  always_ff @(posedge wait_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (i + int'(consumed) < 4) begin
        wait_record[i] <= queue[i + int'(consumed)];
        wait_dead[i] <= queue_dead[i + int'(consumed)];
      end
    end
  end

  // Release of the closed head entry into the block register
  logic         release_head;
  logic [15:0]  head_miss;
  logic [3:0]   miss_slot;
  logic         block_clk;

  always_comb begin
    release_head = buffered != 8'd0 && closed[head_slot] && (!blk_valid || blk_ready);
    head_miss = slot_miss[head_slot];
    miss_slot = 4'd0;
    for (int s = 15; s >= 0; s--) begin
      if (head_miss[s]) begin
        miss_slot = 4'(s);
      end
    end
  end

  btq_clock_gate u_gate_block (
    .clk         (clk),
    .enable      (release_head),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blk_valid <= 1'b0;
    end else if (release_head) begin
      blk_valid <= 1'b1;
    end else if (blk_ready) begin
      blk_valid <= 1'b0;
    end
  end

  always_ff @(posedge block_clk) begin
    blk_pc_low <= entry[head_slot].pc_low;
    blk_mask <= entry[head_slot].mask;
    blk_group <= entry[head_slot].group;
    blk_idx <= entry[head_slot].idx;
    blk_tag <= entry[head_slot].tag;
    blk_uzero <= entry[head_slot].uzero;
    blk_branch <= slot_branch[head_slot];
    blk_taken <= slot_taken[head_slot];
    blk_mis_valid <= |head_miss;
    blk_mis_slot <= miss_slot;
  end

  // Pointers
  logic [7:0]   ahead_step;
  logic [7:0]   ahead_step_from_head;
  logic         ahead_squashed;
  logic [7:0]   ahead_end_next;
  logic [7:0]   open_next;

  always_comb begin
    ahead_step = ahead_end + 8'(ahead_valid);
    ahead_step_from_head = ahead_step - head_id;
    if (squash_released) begin
      ahead_squashed = squash && ahead_step_from_head > open_from_head;
    end else begin
      ahead_squashed = squash && ahead_step_from_head > squash_from_head;
    end
    if (ahead_squashed) begin
      ahead_end_next = squash_tail;
    end else begin
      ahead_end_next = ahead_step;
    end
    if (close_head && open_fresh == head_id) begin
      open_next = head_id + 8'd1;
    end else begin
      open_next = open_fresh;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_id <= 8'd0;
      open_id <= 8'd0;
      count_id <= 8'd0;
      ahead_end <= 8'd0;
      ev_ret_skipped <= 2'd0;
      ev_ret_stray <= 2'd0;
    end else begin
      head_id <= head_id + 8'(release_head);
      open_id <= open_next;
      if (fresh_close) begin
        count_id <= open_fresh;
      end else if (open_count == 8'd0) begin
        count_id <= open_id;
      end
      ahead_end <= ahead_end_next;
      ev_ret_skipped <= 2'(release_head && skipped[head_slot]);
      ev_ret_stray <= stray_count;
    end
  end

endmodule
