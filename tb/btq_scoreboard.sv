// Transaction-level scoreboard; it mirrors model/btq_model.py step for step, so change both together
class btq_scoreboard;
  localparam int QUEUE_DEPTH = 128;
  localparam int UPPER_ENTRIES = 16;
  localparam int TAGGED_ROWS = 512;
  localparam int BASE_ROWS = 256;
  localparam bit [15:0] LFSR_RESET = 16'hACE1;
  localparam int AGING_PERIOD_RESET = 65536;
  localparam int AGING_PERIOD_FLOOR = 4096;

  localparam int OP_NONE = 0;
  localparam int OP_UPDATE = 1;
  localparam int OP_ALLOCATE = 2;

  localparam int KIND_LIVE = 0;
  localparam int KIND_UNWRITTEN = 1;
  localparam int KIND_RELEASED = 2;

  int        num_tables;

  // queue
  bit [7:0]  head;
  bit [7:0]  tail;
  btq_block  entries [QUEUE_DEPTH];
  bit [31:0] upper_value [UPPER_ENTRIES];
  int        upper_refs [UPPER_ENTRIES];
  btq_block  upper_waiting [$];

  // tables, lane 0 is the base table
  bit [63:0] tagged_rows [8][TAGGED_ROWS];
  bit [63:0] base [BASE_ROWS];

  // training and registers
  bit [15:0] lfsr;
  bit [2:0]  ctrl;
  int        aging_period;
  int        age_count;
  bit [31:0] trained;
  bit [31:0] allocs;
  bit [31:0] alloc_drop;
  bit [31:0] upd_tagmiss;
  bit [31:0] sweeps;
  bit [31:0] rdr_ignored;
  bit [31:0] ret_skipped;
  bit [31:0] ret_stray;
  bit [31:0] dropped_blocks;
  int        last_alloc_table;

  // Values a bank row may still hold, oldest first; a prediction read must find its row here
  bit [63:0] history [8 * TAGGED_ROWS][$];

  function new(int tables);
    num_tables = tables;
    reset();
  endfunction

  // Core reset and clearing
  function void reset();
    head = '0;
    tail = '0;
    foreach (entries[i]) entries[i] = null;
    foreach (upper_value[i]) upper_value[i] = '0;
    foreach (upper_refs[i]) upper_refs[i] = 0;
    upper_waiting.delete();
    foreach (tagged_rows[t, i]) tagged_rows[t][i] = '0;
    foreach (base[i]) base[i] = '0;
    lfsr = LFSR_RESET;
    ctrl = 3'h7;
    aging_period = AGING_PERIOD_RESET;
    age_count = 0;
    trained = '0;
    allocs = '0;
    alloc_drop = '0;
    upd_tagmiss = '0;
    sweeps = '0;
    rdr_ignored = '0;
    ret_skipped = '0;
    ret_stray = '0;
    dropped_blocks = '0;
    last_alloc_table = 0;
    foreach (history[r]) begin
      history[r].delete();
      history[r].push_back(64'h0);
    end
  endfunction

  // Queue state
  function int live_count();
    bit [7:0] count = tail - head;
    return int'(count);
  endfunction

  function int distance(bit [7:0] entry_id);
    bit [7:0] d = entry_id - head;
    return int'(d);
  endfunction

  function int classify(bit [7:0] entry_id);
    int d = distance(entry_id);
    if (d < live_count()) return KIND_LIVE;
    if (d < QUEUE_DEPTH) return KIND_UNWRITTEN;
    return KIND_RELEASED;
  endfunction

  function bit is_live(bit [7:0] entry_id);
    return classify(entry_id) == KIND_LIVE;
  endfunction

  function btq_block entry(bit [7:0] entry_id);
    return entries[entry_id[6:0]];
  endfunction

  function int upper_held();
    int held = 0;
    foreach (upper_refs[i]) if (upper_refs[i] > 0) held++;
    return held;
  endfunction

  function bit upper_stalled();
    return upper_waiting.size() > 0;
  endfunction

  // Upper-PC table
  function bit upper_attach(btq_block block);
    for (int i = 0; i < UPPER_ENTRIES; i++) begin
      if (upper_refs[i] > 0 && upper_value[i] == block.upper()) begin
        upper_refs[i]++;
        block.upper_pointer = i;
        return 1;
      end
    end
    for (int i = 0; i < UPPER_ENTRIES; i++) begin
      if (upper_refs[i] == 0) begin
        upper_value[i] = block.upper();
        upper_refs[i] = 1;
        block.upper_pointer = i;
        return 1;
      end
    end
    return 0;
  endfunction

  function void upper_detach(btq_block block);
    if (block.upper_pointer >= 0) begin
      upper_refs[block.upper_pointer]--;
      block.upper_pointer = -1;
    end else begin
      foreach (upper_waiting[i]) begin
        if (upper_waiting[i] == block) begin
          upper_waiting.delete(i);
          break;
        end
      end
    end
    while (upper_waiting.size() > 0 && upper_attach(upper_waiting[0])) void'(upper_waiting.pop_front());
  endfunction

  // Metadata write
  function bit [7:0] write(btq_block block);
    bit [7:0] entry_id = tail;
    entries[entry_id[6:0]] = block;
    tail = tail + 1;
    if (upper_waiting.size() > 0 || !upper_attach(block)) upper_waiting.push_back(block);
    return entry_id;
  endfunction

  // Redirect
  function void squash_from(bit [7:0] first_id);
    while (tail != first_id) begin
      tail = tail - 1;
      upper_detach(entries[tail[6:0]]);
      entries[tail[6:0]] = null;
    end
  endfunction

  function bit redirect(bit [7:0] entry_id, output bit live, output bit [42:0] pc, output bit [11:0] hist);
    int kind = classify(entry_id);
    live = 0;
    pc = '0;
    hist = '0;
    if (kind == KIND_LIVE) begin
      squash_from(entry_id + 8'd1);
      live = 1;
      pc = entry(entry_id).pc;
      hist = entry(entry_id).hist;
      return 1;
    end
    if (kind == KIND_UNWRITTEN) begin
      rdr_ignored++;
      return 0;
    end
    squash_from(head);
    return 1;
  endfunction

  // Retire
  function void retire(bit [7:0] entry_id, int slot, bit branch, bit taken, bit mispredict, bit close);
    btq_block block;
    bit [7:0] closed_id;
    if (!is_live(entry_id)) begin
      ret_stray++;
      return;
    end
    block = entry(entry_id);
    if (branch) begin
      block.branch[slot] = 1'b1;
      block.taken[slot] = taken;
      block.mispredict[slot] = mispredict;
    end
    if (close) begin
      forever begin
        closed_id = head;
        block = entries[closed_id[6:0]];
        entries[closed_id[6:0]] = null;
        complete(block);
        head = head + 1;
        if (closed_id == entry_id) break;
        ret_skipped++;
      end
    end
  endfunction

  function void complete(btq_block block);
    upper_detach(block);
    train(block);
  endfunction

  // Training
  function bit [15:0] lfsr_step();
    bit new_bit = lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10];
    lfsr = {lfsr[14:0], new_bit};
    return lfsr;
  endfunction

  function void train(btq_block block);
    int req_op [8][4];
    bit req_dir [8][4];
    bit req_up [8][4];
    bit req_down [8][4];
    bit req_any [8];
    bit [15:0] base_move;
    bit [15:0] base_dir;
    bit [15:0] mispredicted;
    int first_slot;
    int candidates [$];
    int choice;
    bit [15:0] step;

    if (!ctrl[0]) begin
      dropped_blocks++;
      return;
    end
    trained++;
    foreach (req_op[t, k]) begin
      req_op[t][k] = OP_NONE;
      req_dir[t][k] = 0;
      req_up[t][k] = 0;
      req_down[t][k] = 0;
    end
    foreach (req_any[t]) req_any[t] = 0;
    base_move = '0;
    base_dir = '0;

    for (int g = 0; g < 4; g++) begin
      bit [3:0] group_branches = block.branch[4 * g +: 4];
      bit taken_g;
      int prov;
      bit [2:0] ctr;
      bit altdir;
      if (group_branches == 0) continue;
      taken_g = |(block.branch[4 * g +: 4] & block.taken[4 * g +: 4]);
      prov = int'(block.group[10 * g + 7 +: 3]);
      ctr = block.group[10 * g + 1 +: 3];
      altdir = block.group[10 * g];
      if (prov == 0) begin
        for (int s = 4 * g; s < 4 * g + 4; s++) begin
          if (block.branch[s]) begin
            base_move[s] = 1'b1;
            base_dir[s] = block.taken[s];
          end
        end
      end else if (prov <= num_tables) begin
        bit provider_dir = !ctr[2];
        req_any[prov] = 1;
        req_op[prov][g] = OP_UPDATE;
        req_dir[prov][g] = taken_g;
        if (provider_dir != altdir) begin
          req_up[prov][g] = provider_dir == taken_g;
          req_down[prov][g] = provider_dir != taken_g;
        end
      end
    end

    mispredicted = block.branch & block.mispredict;
    if (ctrl[1] && mispredicted != 0) begin
      int g;
      int prov;
      first_slot = 0;
      while (!mispredicted[first_slot]) first_slot++;
      g = first_slot / 4;
      prov = int'(block.group[10 * g + 7 +: 3]);
      for (int t = prov + 1; t <= num_tables; t++) if (block.uzero_bit(t, g)) candidates.push_back(t);
      if (candidates.size() > 0) begin
        step = lfsr_step();
        if (step[1:0] != 0 || candidates.size() == 1) choice = candidates[0];
        else choice = candidates[1];
        last_alloc_table = choice;
        req_any[choice] = 1;
        req_op[choice][g] = OP_ALLOCATE;
        req_dir[choice][g] = block.taken[first_slot];
      end
    end

    if (base_move != 0) apply_base(block.pc, base_move, base_dir);
    for (int t = 1; t <= num_tables; t++) begin
      if (req_any[t]) apply_tagged(t, int'(block.idx[t]), block.tag[t], req_op[t], req_dir[t], req_up[t], req_down[t]);
    end
    age_count++;
    if (ctrl[2] && age_count >= aging_period) begin
      sweep();
      age_count = 0;
    end
  endfunction

  function void apply_base(bit [42:0] pc, bit [15:0] move, bit [15:0] dir);
    int index = int'({pc[1], pc[8:2]});
    int half = int'(pc[0]);
    bit [63:0] value = base[index];
    for (int s = 0; s < 16; s++) begin
      if (move[s]) begin
        bit [1:0] counter = value[32 * half + 2 * s +: 2];
        if (dir[s]) begin
          if (counter != 2'd3) counter++;
        end else begin
          if (counter != 2'd0) counter--;
        end
        value[32 * half + 2 * s +: 2] = counter;
      end
    end
    set_row(0, index, value);
  endfunction

  function void apply_tagged(int t, int index, bit [10:0] tag, int op [4], bit dir [4], bit up [4], bit down [4]);
    bit [63:0] value = tagged_rows[t][index];
    for (int k = 0; k < 4; k++) begin
      bit [15:0] field = value[16 * k +: 16];
      bit [10:0] old_tag = field[15:5];
      bit signed [2:0] ctr = field[4:2];
      bit [1:0] useful = field[1:0];
      if (op[k] == OP_UPDATE) begin
        if (old_tag != tag) begin
          upd_tagmiss++;
          continue;
        end
        if (dir[k]) begin
          if (ctr != 3'sd3) ctr++;
        end else begin
          if (ctr != -3'sd4) ctr--;
        end
        if (up[k] && useful != 2'd3) useful++;
        if (down[k] && useful != 2'd0) useful--;
        value[16 * k +: 16] = {old_tag, ctr, useful};
      end else if (op[k] == OP_ALLOCATE) begin
        if (useful != 0) begin
          alloc_drop++;
          continue;
        end
        allocs++;
        value[16 * k +: 16] = {tag, dir[k] ? 3'b000 : 3'b111, 2'b00};
      end
    end
    set_row(t, index, value);
  endfunction

  function void sweep();
    sweeps++;
    for (int t = 1; t <= num_tables; t++) begin
      for (int index = 0; index < TAGGED_ROWS; index++) begin
        bit [63:0] value = tagged_rows[t][index];
        for (int k = 0; k < 4; k++) if (value[16 * k +: 2] != 0) value[16 * k +: 2] = value[16 * k +: 2] - 2'd1;
        set_row(t, index, value);
      end
    end
  endfunction

  function bit [63:0] row(int lane, int index);
    return lane == 0 ? base[index] : tagged_rows[lane][index];
  endfunction

  function void set_row(int lane, int index, bit [63:0] value);
    if (row(lane, index) == value) return;
    if (lane == 0) base[index] = value;
    else tagged_rows[lane][index] = value;
    history[lane * TAGGED_ROWS + index].push_back(value);
  endfunction

  // A bank row seen by a prediction read: some value the row held, never older than the last one seen
  function bit observe(int lane, int index, bit [63:0] value);
    int r = lane * TAGGED_ROWS + index;
    for (int i = 0; i < history[r].size(); i++) begin
      if (history[r][i] == value) begin
        repeat (i) void'(history[r].pop_front());
        return 1;
      end
    end
    return 0;
  endfunction

  // Registers
  function bit [31:0] status();
    bit [31:0] value = '0;
    value[15:8] = 8'(live_count());
    value[20:16] = 5'(upper_held());
    return value;
  endfunction

  function bit csr_read(bit [11:0] addr, output bit [31:0] data);
    data = '0;
    case (addr)
      12'h000: data = {29'd0, ctrl};
      12'h004: data = aging_period;
      12'h008: data = status();
      12'h00C: data = 32'h0BD7_0000 | num_tables;
      12'h010: data = trained;
      12'h014: data = allocs;
      12'h018: data = alloc_drop;
      12'h01C: data = upd_tagmiss;
      12'h020: data = sweeps;
      12'h024: data = rdr_ignored;
      12'h028: data = ret_skipped;
      12'h02C: data = ret_stray;
      12'h030: data = dropped_blocks;
      default: return 1;
    endcase
    return 0;
  endfunction

  function bit csr_write(bit [11:0] addr, bit [31:0] data);
    if (addr == 12'h000) begin
      ctrl = data[2:0];
      return 0;
    end
    if (addr == 12'h004) begin
      aging_period = data[16:0] < AGING_PERIOD_FLOOR ? AGING_PERIOD_FLOOR : int'(data[16:0]);
      return 0;
    end
    return 1;
  endfunction
endclass
