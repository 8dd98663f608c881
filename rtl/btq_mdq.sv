// Metadata queue: 128 entries of 256 bits in four register files, the 16-entry upper-PC table and
// the tail, write and read-ahead pointers (the head pointers belong to btq_retire). A write waits
// one cycle in the input register, where its upper PC bits are matched or allocated and the entry
// is written. A redirect is classified one cycle after its pin, squashes the younger entries and
// reads its own entry back, so its response leaves three cycles after the pin.
module btq_mdq #(
  parameter int NUM_TABLES = 7
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      clear_done,

  input  logic                      md_valid,
  output logic                      md_ready,
  output logic [7:0]                md_id,
  input  logic [42:0]               md_pc,
  input  logic [15:0]               md_mask,
  input  logic [11:0]               md_hist,
  input  logic [39:0]               md_group,
  input  logic [9*NUM_TABLES-1:0]   md_idx,
  input  logic [11*NUM_TABLES-1:0]  md_tag,
  input  logic [4*NUM_TABLES-1:0]   md_uzero,

  input  logic                      rdr_valid,
  input  logic [7:0]                rdr_id,
  output logic                      rdr_rsp_valid,
  output logic                      rdr_rsp_live,
  output logic [42:0]               rdr_rsp_pc,
  output logic [11:0]               rdr_rsp_hist,

  input  logic [7:0]                head_id,
  input  logic [7:0]                open_id,
  input  logic [7:0]                count_id,
  output logic [7:0]                open_count,
  output logic                      squash,
  output logic                      squash_released,
  output logic [7:0]                squash_id,
  output logic                      ahead_valid,
  output logic [255:0]              ahead_entry,

  output logic [7:0]                live_count,
  output logic [4:0]                upper_held,
  output logic                      ev_rdr_ignored
);

  localparam int IDX_AT   = 83;
  localparam int TAG_AT   = IDX_AT + 9 * NUM_TABLES;
  localparam int UZERO_AT = TAG_AT + 11 * NUM_TABLES;

  typedef struct packed {
    logic [7:0]                id;
    logic [4*NUM_TABLES-1:0]   uzero;
    logic [11*NUM_TABLES-1:0]  tag;
    logic [9*NUM_TABLES-1:0]   idx;
    logic [39:0]               group;
    logic [11:0]               hist;
    logic [15:0]               mask;
    logic [42:0]               pc;
  } write_t;

  logic [7:0]   tail;
  logic [7:0]   tail_base;
  logic [7:0]   write_ptr;
  logic [7:0]   ahead_ptr;

  // Input and skid registers
  logic         accept;
  write_t       pin_write;
  logic         in_valid;
  write_t       in_write;
  logic         skid_valid;
  write_t       skid_write;
  logic         in_load;
  logic         skid_load;
  logic         in_clk;
  logic         skid_clk;

  assign accept = md_valid && md_ready;

  always_comb begin
    pin_write.id = tail;
    pin_write.uzero = md_uzero;
    pin_write.tag = md_tag;
    pin_write.idx = md_idx;
    pin_write.group = md_group;
    pin_write.hist = md_hist;
    pin_write.mask = md_mask;
    pin_write.pc = md_pc;
  end

  btq_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (in_load),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  btq_clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  // Redirect input register
  logic         redirect_valid;
  logic [7:0]   redirect_id;
  logic         redirect_clk;

  btq_clock_gate u_gate_redirect (
    .clk         (clk),
    .enable      (rdr_valid),
    .test_enable (scan_en),
    .gated_clk   (redirect_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      redirect_valid <= 1'b0;
    end else begin
      redirect_valid <= rdr_valid;
    end
  end

  always_ff @(posedge redirect_clk) begin
    redirect_id <= rdr_id;
  end

  // Redirect classification
  logic [7:0]   redirect_distance;
  logic         redirect_live;
  logic [7:0]   squash_tail;

  always_comb begin
    open_count = tail_base - open_id;
    redirect_distance = redirect_id - open_id;
    redirect_live = redirect_distance < open_count;
    squash_released = redirect_distance[7];
    squash = redirect_valid && (redirect_live || squash_released);
    squash_tail = squash_released ? open_id : redirect_id + 8'd1;
  end

  assign squash_id = redirect_id;

  // Squash of waiting writes. Distances count from the head, and both cases are compared before
  // the classification is known, to keep the squash off the long paths.
  logic [7:0]   open_from_head;
  logic [7:0]   redirect_from_head;
  logic [7:0]   in_from_head;
  logic [7:0]   skid_from_head;
  logic         in_cancel;
  logic         skid_cancel;

  always_comb begin
    open_from_head = open_id - head_id;
    redirect_from_head = redirect_id - head_id;
    in_from_head = in_write.id - head_id;
    skid_from_head = skid_write.id - head_id;
    if (squash_released) begin
      in_cancel = squash && in_from_head >= open_from_head;
      skid_cancel = squash && skid_from_head >= open_from_head;
    end else begin
      in_cancel = squash && in_from_head > redirect_from_head;
      skid_cancel = squash && skid_from_head > redirect_from_head;
    end
  end

  // Upper-PC table
  logic [31:0]  upper_pc [16];
  logic [3:0]   entry_upper [128];
  logic [15:0]  held;
  logic [15:0]  held_now;
  logic [31:0]  in_upper;
  logic [15:0]  upper_match;
  logic         match_any;
  logic         free_any;
  logic [3:0]   match_index;
  logic [3:0]   free_index;
  logic [3:0]   upper_index;
  logic         upper_found;
  logic [15:0]  upper_alloc;

  assign in_upper = in_write.pc[42:11];

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      upper_match[k] = held_now[k] && upper_pc[k] == in_upper;
    end
    match_any = |upper_match;
    free_any = ~&held_now;
    match_index = 4'd0;
    free_index = 4'd0;
    for (int k = 15; k >= 0; k--) begin
      if (upper_match[k]) begin
        match_index = 4'(k);
      end
      if (!held_now[k]) begin
        free_index = 4'(k);
      end
    end
    upper_found = match_any || free_any;
    upper_index = match_any ? match_index : free_index;
  end

  // Entry write
  logic         write_enable;
  logic         in_stall;
  logic         in_free;
  logic         in_valid_next;
  logic         skid_valid_next;

  always_comb begin
    write_enable = in_valid && !in_cancel && upper_found;
    in_stall = in_valid && !in_cancel && !upper_found;
    in_free = !in_stall;
    in_load = (accept && in_free) || (skid_valid && in_free && !skid_cancel);
    skid_load = accept && !in_free;
    in_valid_next = in_stall || in_load;
    skid_valid_next = (skid_valid && !in_free && !skid_cancel) || skid_load;
    for (int k = 0; k < 16; k++) begin
      upper_alloc[k] = write_enable && !match_any && free_index == 4'(k);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      in_valid <= in_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge in_clk) begin
    in_write <= skid_valid ? skid_write : pin_write;
  end

  always_ff @(posedge skid_clk) begin
    skid_write <= pin_write;
  end

  for (genvar k = 0; k < 16; k++) begin : gen_upper
    logic        upper_clk;
    logic [31:0] value;

    btq_clock_gate u_gate_upper (
      .clk         (clk),
      .enable      (upper_alloc[k]),
      .test_enable (scan_en),
      .gated_clk   (upper_clk)
    );

    always_ff @(posedge upper_clk) begin
      value <= in_upper;
    end

    assign upper_pc[k] = value;
  end

  // Upper pointer copies of the entries
  logic         pointer_clk;

  btq_clock_gate u_gate_pointer (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    entry_upper[in_write.id[6:0]] <= upper_index;
  end

  // Held upper entries. The written entries that are not yet released are scanned 16 a cycle,
  // so the held set is rebuilt every eight cycles. A pointer taken during a scan may sit in a
  // group already scanned, so every pointer taken since the start of the last scan counts as
  // held as well. A released entry therefore frees its upper entry up to 16 cycles late.
  logic [2:0]   scan_group;
  logic [15:0]  scan_found;
  logic [15:0]  scan_held;
  logic [15:0]  taken_now;
  logic [15:0]  taken_scan;
  logic [15:0]  taken_last;
  logic         scan_last;
  logic [6:0]   scan_entry;
  logic         scan_holder;
  logic [3:0]   scan_pointer;

  always_comb begin
    scan_last = scan_group == 3'd7;
    taken_now = write_enable ? 16'(1) << upper_index : 16'd0;
    scan_found = scan_group == 3'd0 ? 16'd0 : scan_held;
    for (int i = 0; i < 16; i++) begin
      scan_entry = {scan_group, 4'(i)};
      scan_holder = (scan_entry >= head_id[6:0]) ^ (scan_entry >= write_ptr[6:0]) ^ head_id[7] ^ write_ptr[7];
      scan_pointer = entry_upper[scan_entry];
      if (scan_holder) begin
        scan_found[scan_pointer] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_group <= 3'd0;
      scan_held <= 16'd0;
      held <= 16'd0;
      taken_scan <= 16'd0;
      taken_last <= 16'd0;
    end else begin
      scan_group <= scan_group + 3'd1;
      scan_held <= scan_found;
      if (scan_last) begin
        held <= scan_found;
        taken_last <= taken_scan | taken_now;
        taken_scan <= 16'd0;
      end else begin
        taken_scan <= taken_scan | taken_now;
      end
    end
  end

  assign held_now = held | taken_last | taken_scan;

  // Register files
  logic [255:0] write_word;
  logic         read_enable;
  logic [6:0]   read_address;
  logic [255:0] read_word;
  logic         ahead_issue;

  always_comb begin
    write_word = 256'd0;
    write_word[10:0] = in_write.pc[10:0];
    write_word[14:11] = upper_index;
    write_word[30:15] = in_write.mask;
    write_word[42:31] = in_write.hist;
    write_word[82:43] = in_write.group;
    write_word[IDX_AT +: 9*NUM_TABLES] = in_write.idx;
    write_word[TAG_AT +: 11*NUM_TABLES] = in_write.tag;
    write_word[UZERO_AT +: 4*NUM_TABLES] = in_write.uzero;
    read_enable = redirect_valid || ahead_issue;
    read_address = redirect_valid ? redirect_id[6:0] : ahead_ptr[6:0];
  end

  btq_sram_queue u_word [3:0] (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (in_write.id[6:0]),
    .write_data    (write_word),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_word)
  );

  // Read-ahead from the head, one entry a cycle into the four-entry buffer of btq_retire. The
  // read-back of a redirect takes the read port first.
  logic [7:0]   ahead_from_head;
  logic         ahead_squashed;
  logic [7:0]   ahead_next;

  always_comb begin
    ahead_from_head = ahead_ptr - head_id;
    ahead_issue = !redirect_valid && ahead_ptr != write_ptr && ahead_from_head < 8'd4;
    if (squash_released) begin
      ahead_squashed = squash && ahead_from_head > open_from_head;
    end else begin
      ahead_squashed = squash && ahead_from_head > redirect_from_head;
    end
    if (ahead_squashed) begin
      ahead_next = squash_tail;
    end else begin
      ahead_next = ahead_ptr + 8'(ahead_issue);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_valid <= 1'b0;
    end else begin
      ahead_valid <= ahead_issue;
    end
  end

  assign ahead_entry = read_word;

  // Pointers. The queue is full at 128 entries counted from the head and from the oldest entry
  // that no closing record has closed. The full check uses the tail before a squash, which can
  // only keep md_ready low one cycle longer, and adds the write of this cycle last, to keep the
  // paths from md_valid and from the redirect short.
  logic [7:0]   tail_base_next;
  logic [7:0]   tail_next;
  logic [7:0]   write_step;
  logic [7:0]   write_step_from_head;
  logic         write_squashed;
  logic [7:0]   write_next;
  logic [7:0]   occupancy;
  logic [7:0]   capacity;
  logic         full_idle;
  logic         full_accept;
  logic         queue_full;
  logic         ready_next;

  always_comb begin
    tail_base_next = squash ? squash_tail : tail;
    tail_next = tail_base_next + 8'(accept);
    write_step = write_ptr + 8'(write_enable);
    write_step_from_head = write_step - head_id;
    if (squash_released) begin
      write_squashed = squash && write_step_from_head > open_from_head;
    end else begin
      write_squashed = squash && write_step_from_head > redirect_from_head;
    end
    if (write_squashed) begin
      write_next = squash_tail;
    end else begin
      write_next = write_step;
    end
    occupancy = tail - head_id;
    capacity = tail - count_id;
    full_idle = occupancy >= 8'd128 || capacity >= 8'd128;
    full_accept = occupancy >= 8'd127 || capacity >= 8'd127;
    queue_full = accept ? full_accept : full_idle;
    ready_next = clear_done && !rdr_valid && !queue_full && !in_stall && !skid_valid_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= 8'd0;
      tail_base <= 8'd0;
      write_ptr <= 8'd0;
      ahead_ptr <= 8'd0;
      md_ready <= 1'b0;
    end else begin
      tail <= tail_next;
      tail_base <= tail_base_next;
      write_ptr <= write_next;
      ahead_ptr <= ahead_next;
      md_ready <= ready_next;
    end
  end

  assign md_id = tail;

  // Redirect read-back. An entry still in the input or skid register is not in the register file
  // yet, so its PC and history pointer are taken from there.
  logic         response_pending;
  logic         response_live;
  logic         forward_hit;
  logic [42:0]  forward_pc;
  logic [11:0]  forward_hist;
  logic         forward_clk;
  logic         forward_in;
  logic         forward_skid;

  assign forward_in = in_valid && in_write.id == redirect_id;
  assign forward_skid = skid_valid && skid_write.id == redirect_id;

  btq_clock_gate u_gate_forward (
    .clk         (clk),
    .enable      (redirect_valid),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_pending <= 1'b0;
    end else begin
      response_pending <= squash;
    end
  end

  always_ff @(posedge forward_clk) begin
    response_live <= redirect_live;
    forward_hit <= forward_in || forward_skid;
    forward_pc <= forward_in ? in_write.pc : skid_write.pc;
    forward_hist <= forward_in ? in_write.hist : skid_write.hist;
  end

  logic [42:0]  read_pc;
  logic [11:0]  read_hist;
  logic         response_clk;

  always_comb begin
    if (forward_hit) begin
      read_pc = forward_pc;
      read_hist = forward_hist;
    end else begin
      read_pc = {upper_pc[read_word[14:11]], read_word[10:0]};
      read_hist = read_word[42:31];
    end
  end

  btq_clock_gate u_gate_response (
    .clk         (clk),
    .enable      (response_pending || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdr_rsp_valid <= 1'b0;
    end else begin
      rdr_rsp_valid <= response_pending;
    end
  end

  always_ff @(posedge response_clk) begin
    if (!rst_n) begin
      rdr_rsp_live <= 1'b0;
      rdr_rsp_pc <= 43'd0;
      rdr_rsp_hist <= 12'd0;
    end else begin
      rdr_rsp_live <= response_live;
      rdr_rsp_pc <= response_live ? read_pc : 43'd0;
      rdr_rsp_hist <= response_live ? read_hist : 12'd0;
    end
  end

  // Status and events
  logic [4:0]   held_count;

  always_comb begin
    held_count = 5'd0;
    for (int k = 0; k < 16; k++) begin
      held_count = held_count + 5'(held_now[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_count <= 8'd0;
      upper_held <= 5'd0;
      ev_rdr_ignored <= 1'b0;
    end else begin
      live_count <= tail - count_id;
      upper_held <= held_count;
      ev_rdr_ignored <= redirect_valid && !squash;
    end
  end

endmodule
