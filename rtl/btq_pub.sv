// Pending-update buffer slice of one table lane, four slots of rows in flight
// between the bank reads and writes. The request at the head of the lane input
// is compared with every slot, and a hit is merged and written back into its
// slot in the same cycle, so the next request to that row sees the result. A
// miss parks the request in a spare slot until its row read lands and merges it then.
module btq_pub #(
  parameter int BASE = 0,
  localparam int IDX_W = BASE != 0 ? 8 : 9,
  localparam int ROW_W = IDX_W - 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  clear_done,

  input  logic                  head_valid,
  input  logic [IDX_W-1:0]      head_row,
  input  logic [10:0]           head_tag,
  input  logic [7:0]            head_op,
  input  logic [15:0]           head_dir,
  input  logic [3:0]            head_up,
  input  logic [3:0]            head_down,
  input  logic                  head_half,
  input  logic [15:0]           head_move,
  output logic                  head_take,

  output logic [1:0]            op_valid,
  output logic [1:0]            op_write,
  output logic [1:0][ROW_W-1:0] op_address,
  output logic [1:0][63:0]      op_write_data,
  input  logic [1:0]            op_go,
  input  logic [1:0][63:0]      bank_read_data,

  output logic [2:0]            ev_alloc,
  output logic [2:0]            ev_alloc_drop,
  output logic [2:0]            ev_tag_miss
);

  localparam int SLOTS = 4;

  localparam logic [2:0] SLOT_FREE      = 3'd0;
  localparam logic [2:0] SLOT_READ_WAIT = 3'd1;
  localparam logic [2:0] SLOT_READ_SENT = 3'd2;
  localparam logic [2:0] SLOT_DIRTY     = 3'd3;
  localparam logic [2:0] SLOT_CLEAN     = 3'd4;

  localparam logic [1:0] OP_UPDATE   = 2'd1;
  localparam logic [1:0] OP_ALLOCATE = 2'd2;
  localparam logic [1:0] OP_AGE      = 2'd3;

  logic [2:0]       slot_state [SLOTS];
  logic [IDX_W-1:0] slot_row [SLOTS];
  logic [63:0]      slot_data [SLOTS];

  logic [SLOTS-1:0] slot_read_wait;
  logic [SLOTS-1:0] slot_loaded;
  logic [SLOTS-1:0] slot_dirty;
  logic [SLOTS-1:0] slot_spare;
  logic [SLOTS-1:0] slot_match;
  logic [SLOTS-1:0] slot_bank;

  // Allocation order
  // age_before[i][j] (i < j only) is set when slot i was allocated before slot j.
  logic [SLOTS-1:0] age_before [SLOTS];
  logic [SLOTS-1:0] older [SLOTS];

  logic [SLOTS-1:0] hit;
  logic [SLOTS-1:0] victim;
  logic             match_any;
  logic             take_hit;
  logic             take_alloc;

  logic [1:0]       landing_bank;
  logic [SLOTS-1:0] landing_slot;
  logic             landing_valid;
  logic             head_select;
  logic [SLOTS-1:0] hit_select;

  logic [1:0][SLOTS-1:0] op_slot;
  logic [SLOTS-1:0] read_go_slot;
  logic [SLOTS-1:0] write_go_slot;

  logic [63:0]      hit_data;
  logic [63:0]      parked_data;
  logic [63:0]      head_parked;
  logic [63:0]      landing_data;
  logic [63:0]      merge_in;
  logic [63:0]      merge_out;
  logic             merge_changed;
  logic [SLOTS-1:0] merge_slot;
  logic             merge_enable;
  logic [SLOTS-1:0] alloc_slot;

  logic [3:0]       entry_alloc;
  logic [3:0]       entry_alloc_drop;
  logic [3:0]       entry_tag_miss;

  // Slot decode
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_read_wait[s] = slot_state[s] == SLOT_READ_WAIT;
      slot_loaded[s] = slot_state[s] == SLOT_DIRTY || slot_state[s] == SLOT_CLEAN;
      slot_dirty[s] = slot_state[s] == SLOT_DIRTY;
      slot_spare[s] = slot_state[s] == SLOT_FREE || slot_state[s] == SLOT_CLEAN;
      slot_match[s] = slot_state[s] != SLOT_FREE && slot_row[s] == head_row;
      slot_bank[s] = slot_row[s][IDX_W-1];
    end
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = 0; j < SLOTS; j++) begin
        if (i < j) begin
          older[i][j] = age_before[i][j];
        end else if (i > j) begin
          older[i][j] = !age_before[j][i];
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

  function automatic logic [SLOTS-1:0] pick_oldest(input logic [SLOTS-1:0] candidates);
    logic [SLOTS-1:0] pick;
    for (int i = 0; i < SLOTS; i++) begin
      pick[i] = candidates[i];
      for (int j = 0; j < SLOTS; j++) begin
        if (j != i && candidates[j] && !older[i][j]) begin
          pick[i] = 1'b0;
        end
      end
    end
    return pick;
  endfunction

  // Head compare
  // A row matches at most one slot. A head whose row is still being read waits,
  // so a row is never read twice into the buffer.
  assign hit = slot_match & slot_loaded;
  assign match_any = |slot_match;
  assign victim = pick_oldest(slot_spare);

  // The merge takes the landing row first, so a hit waits one cycle then.
  assign landing_valid = |landing_bank;
  assign head_select = !landing_valid;
  assign hit_select = head_select ? hit : '0;
  assign take_hit = head_valid && clear_done && |hit_select;
  assign take_alloc = head_valid && clear_done && !match_any && |slot_spare;
  assign head_take = take_hit || take_alloc;
  assign alloc_slot = take_alloc ? victim : '0;

  // Bank operations that go this cycle
  always_comb begin
    read_go_slot = '0;
    write_go_slot = '0;
    for (int b = 0; b < 2; b++) begin
      if (op_go[b] && op_write[b]) begin
        write_go_slot = write_go_slot | op_slot[b];
      end
      if (op_go[b] && !op_write[b]) begin
        read_go_slot = read_go_slot | op_slot[b];
      end
    end
  end

  // Merge operands
  // The operands are AND-OR selected from registered one-hot selects, so the
  // late hit decision passes only one gate before the merge.
  always_comb begin
    hit_data = '0;
    parked_data = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (hit_select[s]) begin
        hit_data = hit_data | slot_data[s];
      end
      if (landing_slot[s]) begin
        parked_data = parked_data | slot_data[s];
      end
    end
  end

  assign landing_data = (landing_bank[0] ? bank_read_data[0] : '0) | (landing_bank[1] ? bank_read_data[1] : '0);
  assign merge_in = landing_data | hit_data;
  assign merge_enable = landing_valid || take_hit;
  assign merge_slot = landing_slot | (take_hit ? hit_select : '0);

  // Request parking and merge
  // A parked request occupies the low bits of its slot's data until the row lands.
  if (BASE != 0) begin : gen_base_merge
    logic        merge_half;
    logic [15:0] merge_dir;
    logic [15:0] merge_move;
    logic        parked_half;
    logic [15:0] parked_dir;
    logic [15:0] parked_move;
    logic [31:0] half_in;
    logic [31:0] half_out;
    logic [SLOTS-1:0] slot_changed;
    logic        landing_changed;

    assign head_parked = {31'd0, head_half, head_dir, head_move};
    assign {parked_half, parked_dir, parked_move} = parked_data[32:0];

    assign merge_half = parked_half || (head_select && head_half);
    assign merge_dir = parked_dir | (head_select ? head_dir : '0);
    assign merge_move = parked_move | (head_select ? head_move : '0);

    assign half_in = merge_half ? merge_in[63:32] : merge_in[31:0];

    function automatic logic half_change(input logic [31:0] half, input logic [15:0] move, input logic [15:0] dir);
      logic change;
      change = 1'b0;
      for (int s = 0; s < 16; s++) begin
        if (move[s] && (dir[s] ? half[2*s +: 2] != 2'd3 : half[2*s +: 2] != 2'd0)) begin
          change = 1'b1;
        end
      end
      return change;
    endfunction

    always_comb begin
      for (int s = 0; s < 16; s++) begin
        logic [1:0] counter;
        counter = half_in[2*s +: 2];
        half_out[2*s +: 2] = counter;
        if (merge_move[s] && merge_dir[s] && counter != 2'd3) begin
          half_out[2*s +: 2] = counter + 2'd1;
        end
        if (merge_move[s] && !merge_dir[s] && counter != 2'd0) begin
          half_out[2*s +: 2] = counter - 2'd1;
        end
      end
    end

    assign merge_out = merge_half ? {half_out, merge_in[31:0]} : {merge_in[63:32], half_out};

    // Change flag
    // For a hit it is worked out for every slot in parallel with the row
    // compare and then selected, which keeps it off the merge loop.
    always_comb begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_changed[s] = half_change(head_half ? slot_data[s][63:32] : slot_data[s][31:0], head_move, head_dir);
      end
    end

    assign landing_changed = half_change(parked_half ? landing_data[63:32] : landing_data[31:0], parked_move, parked_dir);
    assign merge_changed = landing_valid ? landing_changed : |(hit_select & slot_changed);
    assign entry_alloc = '0;
    assign entry_alloc_drop = '0;
    assign entry_tag_miss = '0;
  end else begin : gen_tagged_merge
    logic [10:0] merge_tag;
    logic [7:0]  merge_op;
    logic [3:0]  merge_dir;
    logic [3:0]  merge_up;
    logic [3:0]  merge_down;
    logic [10:0] parked_tag;
    logic [7:0]  parked_op;
    logic [3:0]  parked_dir;
    logic [3:0]  parked_up;
    logic [3:0]  parked_down;
    logic [3:0]  slot_tag_equal [SLOTS];
    logic [3:0]  slot_changed [SLOTS];
    logic [3:0]  landing_tag_equal;
    logic [3:0]  landing_changed;
    logic [3:0]  tag_equal;
    logic [3:0]  entry_changed;

    assign head_parked = {33'd0, head_down, head_up, head_dir[3:0], head_op, head_tag};
    assign {parked_down, parked_up, parked_dir, parked_op, parked_tag} = parked_data[30:0];

    assign merge_tag = parked_tag | (head_select ? head_tag : '0);
    assign merge_op = parked_op | (head_select ? head_op : '0);
    assign merge_dir = parked_dir | (head_select ? head_dir[3:0] : '0);
    assign merge_up = parked_up | (head_select ? head_up : '0);
    assign merge_down = parked_down | (head_select ? head_down : '0);

    function automatic logic entry_change(input logic [4:0] counter_useful, input logic [1:0] op, input logic dir,
                                          input logic up, input logic down, input logic tag_match);
      logic [2:0] counter;
      logic [1:0] useful;
      logic       counter_moves;
      logic       useful_moves;
      logic       change;

      counter = counter_useful[4:2];
      useful = counter_useful[1:0];
      counter_moves = dir ? counter != 3'b011 : counter != 3'b100;
      useful_moves = up ? useful != 2'd3 : down && useful != 2'd0;
      case (op)
        OP_UPDATE: change = tag_match && (counter_moves || useful_moves);
        OP_ALLOCATE: change = useful == 2'd0 && (!tag_match || counter != (dir ? 3'b000 : 3'b111));
        OP_AGE: change = useful != 2'd0;
        default: change = 1'b0;
      endcase
      return change;
    endfunction

    // Tag compare and change flags
    // For a hit, both are worked out for every slot in parallel with the row
    // compare and then selected, which keeps them off the merge loop.
    always_comb begin
      for (int k = 0; k < 4; k++) begin
        tag_equal[k] = 1'b0;
        entry_changed[k] = 1'b0;
        for (int s = 0; s < SLOTS; s++) begin
          slot_tag_equal[s][k] = slot_data[s][16*k+5 +: 11] == head_tag;
          slot_changed[s][k] = entry_change(slot_data[s][16*k +: 5], head_op[2*k +: 2], head_dir[k],
                                            head_up[k], head_down[k], slot_tag_equal[s][k]);
          if (hit_select[s] && slot_tag_equal[s][k]) begin
            tag_equal[k] = 1'b1;
          end
          if (hit_select[s] && slot_changed[s][k]) begin
            entry_changed[k] = 1'b1;
          end
        end
        landing_tag_equal[k] = landing_data[16*k+5 +: 11] == parked_tag;
        landing_changed[k] = entry_change(landing_data[16*k +: 5], parked_op[2*k +: 2], parked_dir[k],
                                          parked_up[k], parked_down[k], landing_tag_equal[k]);
        if (landing_valid) begin
          tag_equal[k] = landing_tag_equal[k];
          entry_changed[k] = landing_changed[k];
        end
      end
    end

    // Entry k is {tag[10:0], ctr[2:0] signed, useful[1:0]}
    always_comb begin
      for (int k = 0; k < 4; k++) begin
        logic [10:0] tag;
        logic [2:0]  counter;
        logic [1:0]  useful;
        logic [2:0]  counter_step;
        logic [1:0]  useful_up;
        logic [1:0]  useful_down;
        logic [1:0]  useful_step;
        logic [2:0]  counter_new;
        logic        counter_moves;

        tag = merge_in[16*k+5 +: 11];
        counter = merge_in[16*k+2 +: 3];
        useful = merge_in[16*k +: 2];

        counter_moves = merge_dir[k] ? counter != 3'b011 : counter != 3'b100;
        counter_step = counter;
        if (counter_moves) begin
          counter_step = merge_dir[k] ? counter + 3'd1 : counter - 3'd1;
        end
        counter_new = merge_dir[k] ? 3'b000 : 3'b111;

        useful_up = useful == 2'd3 ? useful : useful + 2'd1;
        useful_down = useful == 2'd0 ? useful : useful - 2'd1;
        useful_step = useful;
        if (merge_down[k]) begin
          useful_step = useful_down;
        end
        if (merge_up[k]) begin
          useful_step = useful_up;
        end

        merge_out[16*k +: 16] = merge_in[16*k +: 16];
        entry_alloc[k] = 1'b0;
        entry_alloc_drop[k] = 1'b0;
        entry_tag_miss[k] = 1'b0;

        case (merge_op[2*k +: 2])
          OP_UPDATE: begin
            if (tag_equal[k]) begin
              merge_out[16*k +: 16] = {tag, counter_step, useful_step};
            end
            entry_tag_miss[k] = !tag_equal[k];
          end
          OP_ALLOCATE: begin
            if (useful == 2'd0) begin
              merge_out[16*k +: 16] = {merge_tag, counter_new, 2'b00};
            end
            entry_alloc[k] = useful == 2'd0;
            entry_alloc_drop[k] = useful != 2'd0;
          end
          OP_AGE: begin
            merge_out[16*k +: 16] = {tag, counter, useful_down};
          end
          default: begin
          end
        endcase
      end
    end

    assign merge_changed = |entry_changed;
  end

  // Event counts
  always_comb begin
    ev_alloc = '0;
    ev_alloc_drop = '0;
    ev_tag_miss = '0;
    for (int k = 0; k < 4; k++) begin
      ev_alloc = ev_alloc + {2'd0, merge_enable && entry_alloc[k]};
      ev_alloc_drop = ev_alloc_drop + {2'd0, merge_enable && entry_alloc_drop[k]};
      ev_tag_miss = ev_tag_miss + {2'd0, merge_enable && entry_tag_miss[k]};
    end
  end

  // Slot state
  // A write that goes in the cycle of a changing merge carries the old row, so
  // the slot stays dirty and is written again.
  for (genvar s = 0; s < SLOTS; s++) begin : gen_slot
    logic        data_clk;
    logic [63:0] data;

    assign slot_data[s] = data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_state[s] <= SLOT_FREE;
      end else if (alloc_slot[s]) begin
        slot_state[s] <= SLOT_READ_WAIT;
      end else if (read_go_slot[s]) begin
        slot_state[s] <= SLOT_READ_SENT;
      end else if (merge_slot[s] && merge_changed) begin
        slot_state[s] <= SLOT_DIRTY;
      end else if (landing_slot[s]) begin
        slot_state[s] <= SLOT_CLEAN;
      end else if (write_go_slot[s]) begin
        slot_state[s] <= SLOT_CLEAN;
      end
    end

    always_ff @(posedge clk) begin
      if (alloc_slot[s]) begin
        slot_row[s] <= head_row;
      end
    end

    btq_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (alloc_slot[s] || merge_slot[s]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (alloc_slot[s]) begin
        data <= head_parked;
      end else begin
        data <= merge_out;
      end
    end
  end

  // Allocation order update
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = i + 1; j < SLOTS; j++) begin
        if (!rst_n) begin
          age_before[i][j] <= 1'b1;
        end else if (alloc_slot[i]) begin
          age_before[i][j] <= 1'b0;
        end else if (alloc_slot[j]) begin
          age_before[i][j] <= 1'b1;
        end
      end
    end
  end

  // Read landing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landing_bank <= '0;
      landing_slot <= '0;
    end else begin
      landing_bank <= op_go & ~op_write;
      landing_slot <= read_go_slot;
    end
  end

  // Next bank operations
  // Each bank offers its oldest pending read, a newly allocated read, or its
  // oldest dirty row, from the slot states as they will stand next cycle.
  for (genvar b = 0; b < 2; b++) begin : gen_bank_op
    logic [SLOTS-1:0] read_pending;
    logic [SLOTS-1:0] write_pending;
    logic             new_read;
    logic             next_from_head;
    logic             next_valid;
    logic             next_write;
    logic [SLOTS-1:0] next_slot;
    logic [ROW_W-1:0] next_address;

    always_comb begin
      for (int s = 0; s < SLOTS; s++) begin
        read_pending[s] = slot_read_wait[s] && slot_bank[s] == b && !read_go_slot[s];
        write_pending[s] = slot_dirty[s] && slot_bank[s] == b && !write_go_slot[s];
      end
      new_read = take_alloc && head_row[IDX_W-1] == b;

      next_valid = 1'b1;
      next_write = 1'b0;
      next_from_head = 1'b0;
      next_slot = '0;
      if (|read_pending) begin
        next_slot = pick_oldest(read_pending);
      end else if (new_read) begin
        next_slot = victim;
        next_from_head = 1'b1;
      end else if (|write_pending) begin
        next_slot = pick_oldest(write_pending);
        next_write = 1'b1;
      end else begin
        next_valid = 1'b0;
      end

      next_address = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (next_slot[s]) begin
          next_address = next_address | slot_row[s][ROW_W-1:0];
        end
      end
      if (next_from_head) begin
        next_address = head_row[ROW_W-1:0];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        op_valid[b] <= 1'b0;
        op_write[b] <= 1'b0;
        op_slot[b] <= '0;
      end else begin
        op_valid[b] <= next_valid;
        op_write[b] <= next_write;
        op_slot[b] <= next_slot;
      end
    end

    always_ff @(posedge clk) begin
      op_address[b] <= next_address;
    end

    // The data of a slot that is not selected is masked, so the bank writes
    // zero while clearing, when no operation is pending.
    always_comb begin
      op_write_data[b] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (op_slot[b][s]) begin
          op_write_data[b] = op_write_data[b] | slot_data[s];
        end
      end
    end
  end

endmodule
