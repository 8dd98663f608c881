// Synthetic program for the workload run: fetch blocks, branch behaviour and global history
class btq_program_state;
  int         block;
  int         counter [];
  bit [255:0] ghist;
  bit [11:0]  hist_pointer;
  bit [31:0]  rng;

  function new(int branches);
    block = 0;
    counter = new[branches];
    foreach (counter[i]) counter[i] = 0;
    ghist = '0;
    hist_pointer = '0;
    rng = 32'h1234_5679;
  endfunction

  function btq_program_state copy();
    btq_program_state other = new(counter.size());
    other.block = block;
    foreach (counter[i]) other.counter[i] = counter[i];
    other.ghist = ghist;
    other.hist_pointer = hist_pointer;
    other.rng = rng;
    return other;
  endfunction
endclass

// One fetched block of the true path, with what the front end derived for it
class btq_fetch;
  int               block;
  bit [42:0]        pc;
  bit [255:0]       ghist;
  bit [11:0]        hist_pointer;
  int               branches;
  int               slot [4];
  bit               taken [4];
  btq_program_state after;
  bit [8:0]         idx [8];
  bit [10:0]        tag [8];
  bit [7:0]         base_idx;
  bit [15:0]        mask;
  bit [15:0]        mispredict;
  btq_block         meta;
  bit [7:0]         id;
  longint           write_cycle;
  bit               redirect_sent;
  int               records_sent;

  function new();
    block = 0;
    pc = '0;
    ghist = '0;
    hist_pointer = '0;
    branches = 0;
    foreach (slot[i]) slot[i] = 0;
    foreach (taken[i]) taken[i] = 0;
    after = null;
    foreach (idx[i]) idx[i] = '0;
    foreach (tag[i]) tag[i] = '0;
    base_idx = '0;
    mask = '0;
    mispredict = '0;
    meta = null;
    id = '0;
    write_cycle = 0;
    redirect_sent = 0;
    records_sent = 0;
  endfunction
endclass

class btq_program;
  localparam int KIND_NEVER = 0;
  localparam int KIND_ALWAYS = 1;
  localparam int KIND_LOOP = 2;
  localparam int KIND_PATTERN = 3;
  localparam int KIND_CORRELATED = 4;
  localparam int KIND_RANDOM = 5;

  int        num_tables;
  int        history_length [8];
  bit [42:0] block_pc [$];
  int        block_first [$];
  int        block_branches [$];
  int        branch_slot [$];
  int        branch_kind [$];
  int        branch_target [$];
  int        branch_param [$];
  int        branch_length [$];
  bit [15:0] known_mask [$];

  function new(int tables);
    int lengths [8] = '{0, 4, 8, 16, 32, 64, 128, 200};
    num_tables = tables;
    history_length = lengths;
    build();
  endfunction

  function int add_block(bit [47:0] address);
    block_pc.push_back(address[47:5]);
    block_first.push_back(branch_slot.size());
    block_branches.push_back(0);
    known_mask.push_back('0);
    return block_pc.size() - 1;
  endfunction

  function void add_branch(int block, int slot, int kind, int target, int param = 0, int length = 0);
    branch_slot.push_back(slot);
    branch_kind.push_back(kind);
    branch_target.push_back(target);
    branch_param.push_back(param);
    branch_length.push_back(length);
    block_branches[block]++;
  endfunction

  // Main loop in one 64 KB region, two callees in two others
  function void build();
    bit [47:0] main_region = 48'h0000_4000_0000;
    bit [47:0] leaf_region = 48'h0000_7FF2_0000;
    bit [47:0] far_region = 48'h1234_5678_0000;
    int b;

    b = add_block(main_region + 48'h000);
    b = add_block(main_region + 48'h020);
    add_branch(b, 4, KIND_NEVER, 0);
    b = add_block(main_region + 48'h040);
    add_branch(b, 3, KIND_PATTERN, 4, 3'b011, 3);
    add_branch(b, 12, KIND_NEVER, 0);
    b = add_block(main_region + 48'h060);
    b = add_block(main_region + 48'h080);
    add_branch(b, 9, KIND_CORRELATED, 6, 2);
    b = add_block(main_region + 48'h0A0);
    b = add_block(main_region + 48'h0C0);
    add_branch(b, 1, KIND_NEVER, 0);
    add_branch(b, 14, KIND_LOOP, 4, 7);
    b = add_block(main_region + 48'h0E0);
    add_branch(b, 6, KIND_ALWAYS, 16);
    b = add_block(main_region + 48'h100);
    add_branch(b, 2, KIND_PATTERN, 10, 4'b0101, 4);
    b = add_block(main_region + 48'h120);
    add_branch(b, 7, KIND_NEVER, 0);
    b = add_block(main_region + 48'h140);
    add_branch(b, 0, KIND_ALWAYS, 21);
    b = add_block(main_region + 48'h160);
    add_branch(b, 5, KIND_RANDOM, 13, 6);
    add_branch(b, 13, KIND_LOOP, 8, 5);
    b = add_block(main_region + 48'h180);
    b = add_block(main_region + 48'h1A0);
    add_branch(b, 10, KIND_LOOP, 0, 40);
    b = add_block(main_region + 48'h1C0);
    add_branch(b, 15, KIND_ALWAYS, 0);
    b = add_block(main_region + 48'h1E0);

    b = add_block(leaf_region + 48'h400);
    b = add_block(leaf_region + 48'h420);
    add_branch(b, 7, KIND_PATTERN, 19, 2'b01, 2);
    b = add_block(leaf_region + 48'h440);
    add_branch(b, 11, KIND_NEVER, 16);
    b = add_block(leaf_region + 48'h460);
    add_branch(b, 0, KIND_LOOP, 16, 3);
    add_branch(b, 8, KIND_ALWAYS, 8);
    b = add_block(leaf_region + 48'h480);

    b = add_block(far_region + 48'h2000);
    add_branch(b, 12, KIND_CORRELATED, 23, 1);
    b = add_block(far_region + 48'h2020);
    b = add_block(far_region + 48'h2040);
    add_branch(b, 3, KIND_ALWAYS, 11);
  endfunction

  function btq_program_state start();
    btq_program_state state = new(branch_slot.size());
    return state;
  endfunction

  function bit [31:0] next_random(ref bit [31:0] rng);
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  // Run one block of the true path; state moves to the next block
  function btq_fetch fetch(btq_program_state state);
    btq_fetch item = new();
    int b = state.block;
    int next_block = b + 1;
    item.block = b;
    item.pc = block_pc[b];
    item.ghist = state.ghist;
    item.hist_pointer = state.hist_pointer;
    item.mask = known_mask[b];
    for (int i = 0; i < block_branches[b]; i++) begin
      int br = block_first[b] + i;
      bit outcome;
      case (branch_kind[br])
        KIND_NEVER: outcome = 0;
        KIND_ALWAYS: outcome = 1;
        KIND_LOOP: begin
          outcome = state.counter[br] < branch_param[br] - 1;
          state.counter[br] = outcome ? state.counter[br] + 1 : 0;
        end
        KIND_PATTERN: begin
          outcome = branch_param[br][state.counter[br]];
          state.counter[br] = (state.counter[br] + 1) % branch_length[br];
        end
        KIND_CORRELATED: outcome = state.ghist[branch_param[br]];
        default: outcome = (next_random(state.rng) % 64) < branch_param[br];
      endcase
      item.slot[item.branches] = branch_slot[br];
      item.taken[item.branches] = outcome;
      item.branches++;
      state.ghist = {state.ghist[254:0], outcome};
      state.hist_pointer = state.hist_pointer + 1;
      if (outcome) begin
        next_block = branch_target[br];
        break;
      end
    end
    if (next_block >= block_pc.size()) next_block = 0;
    state.block = next_block;
    item.after = state.copy();
    index(item);
    return item;
  endfunction

  function bit [10:0] fold(bit [255:0] ghist, int length, int width);
    bit [10:0] value = '0;
    for (int i = 0; i < length; i++) value[i % width] ^= ghist[i];
    return value;
  endfunction

  // Indices and tags from the PC and the folded global history
  function void index(btq_fetch item);
    bit [42:0] pc = item.pc;
    for (int t = 1; t <= num_tables; t++) begin
      bit [10:0] fold9 = fold(item.ghist, history_length[t], 9);
      bit [10:0] fold11 = fold(item.ghist, history_length[t], 11);
      bit [10:0] fold10 = fold(item.ghist, history_length[t], 10);
      bit [8:0] spread = 9'(t * 73);
      // The bank bit (index bit 8) takes PC bit 6, so that neighbouring blocks
      // alternate banks as the interface asks of the fetch unit's hash.
      item.idx[t] = {pc[1], pc[9:2]} ^ pc[18:10] ^ fold9[8:0] ^ spread;
      item.tag[t] = pc[10:0] ^ pc[21:11] ^ fold11 ^ {fold10[9:0], 1'b0} ^ 11'(t * 291);
    end
    item.base_idx = {pc[1], pc[8:2]};
  endfunction

  function void learn(btq_fetch item);
    for (int i = 0; i < item.branches; i++) known_mask[item.block][item.slot[i]] = 1'b1;
  endfunction
endclass
