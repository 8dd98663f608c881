// Table lane with its two single-port banks, the input queue of training
// requests and its slice of the pending-update buffer. Each cycle a bank goes to
// clearing, else to a prediction read, else to the buffer's own read or write.
// Both banks are cleared for 256 cycles after reset, and predictions before then
// are ignored. A prediction returns its row three cycles after the index.
module btq_lane #(
  parameter int BASE = 0,
  localparam int IDX_W = BASE != 0 ? 8 : 9
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             pred_valid,
  input  logic [IDX_W-1:0] pred_idx,
  output logic             pred_rsp_valid,
  output logic [63:0]      pred_rsp_row,

  output logic             clear_done,

  input  logic             req_valid,
  input  logic [IDX_W-1:0] req_row,
  input  logic [10:0]      req_tag,
  input  logic [7:0]       req_op,
  input  logic [15:0]      req_dir,
  input  logic [3:0]       req_up,
  input  logic [3:0]       req_down,
  input  logic             req_half,
  input  logic [15:0]      req_move,
  output logic             credit,

  output logic [2:0]       ev_alloc,
  output logic [2:0]       ev_alloc_drop,
  output logic [2:0]       ev_tag_miss
);

  localparam int ROW_W = IDX_W - 1;
  localparam int LANE_QUEUE_DEPTH = 6;
  localparam int PAYLOAD_W = BASE != 0 ? IDX_W + 33 : IDX_W + 31;

  logic [8:0]            clear_count;
  logic                  pred_open;
  logic                  clear_write;

  logic                  pred_in_valid;
  logic [IDX_W-1:0]      pred_in_index;
  logic                  pred_in_clk;
  logic                  pred_read_valid;
  logic                  pred_read_bank;
  logic                  row_clk;

  logic [1:0]            pred_hit;
  logic [1:0]            op_valid;
  logic [1:0]            op_write;
  logic [1:0][ROW_W-1:0] op_address;
  logic [1:0][63:0]      op_write_data;
  logic [1:0]            op_ready;
  logic [1:0]            read_ready;
  logic [1:0]            op_go;
  logic                  read_turn;

  logic [1:0]            bank_enable;
  logic [1:0]            bank_write;
  logic [1:0][ROW_W-1:0] bank_address;
  logic [1:0][63:0]      bank_read_data;

  logic [PAYLOAD_W-1:0]  request_payload;
  logic [PAYLOAD_W-1:0]  queue_entry [LANE_QUEUE_DEPTH];
  logic [2:0]            queue_count;
  logic [2:0]            write_position;
  logic                  head_valid;
  logic                  head_take;
  logic [IDX_W-1:0]      head_row;
  logic [10:0]           head_tag;
  logic [7:0]            head_op;
  logic [15:0]           head_dir;
  logic [3:0]            head_up;
  logic [3:0]            head_down;
  logic                  head_half;
  logic [15:0]           head_move;

  logic [2:0]            merge_alloc;
  logic [2:0]            merge_alloc_drop;
  logic [2:0]            merge_tag_miss;

  // Clearing
  // The base lane has 128 rows a bank and leaves its banks idle for the second
  // half. The count rests at zero in reset, so row 0 is also written then,
  // which keeps the reset net out of the bank enables.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_count <= '0;
    end else if (!clear_count[8]) begin
      clear_count <= clear_count + 9'd1;
    end
  end

  assign clear_done = clear_count[8];
  assign clear_write = !clear_count[8] && (BASE == 0 || !clear_count[7]);

  // Prediction input register
  // Predictions are taken from the cycle after clearing ends, which is the cycle
  // in which md_ready first rises, since the queue registers clear_done into it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pred_open <= 1'b0;
    end else begin
      pred_open <= clear_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pred_in_valid <= 1'b0;
    end else begin
      pred_in_valid <= pred_valid && pred_open;
    end
  end

  btq_clock_gate u_pred_in_gate (
    .clk         (clk),
    .enable      (pred_valid),
    .test_enable (scan_en),
    .gated_clk   (pred_in_clk)
  );

  always_ff @(posedge pred_in_clk) begin
    pred_in_index <= pred_idx;
  end

  // Bank arbitration
  // Only one buffer read goes per cycle, because the buffer merges one landing
  // row per cycle. The banks take turns when both have a read ready.
  assign pred_hit[0] = pred_in_valid && !pred_in_index[IDX_W-1];
  assign pred_hit[1] = pred_in_valid && pred_in_index[IDX_W-1];
  assign op_ready = op_valid & ~pred_hit;
  assign read_ready = op_ready & ~op_write;
  assign op_go[0] = op_ready[0] && (op_write[0] || !read_ready[1] || !read_turn);
  assign op_go[1] = op_ready[1] && (op_write[1] || !read_ready[0] || read_turn);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_turn <= 1'b0;
    end else if (read_ready[0] && read_ready[1]) begin
      read_turn <= !read_turn;
    end
  end

  // Bank pins
  for (genvar b = 0; b < 2; b++) begin : gen_bank_pins
    assign bank_enable[b] = clear_write || pred_hit[b] || op_go[b];
    assign bank_write[b] = clear_write || (op_go[b] && op_write[b]);
    assign bank_address[b] = clear_write ? clear_count[ROW_W-1:0]
                           : pred_hit[b] ? pred_in_index[ROW_W-1:0]
                           : op_address[b];
  end

  // Banks
  // Both branches carry the block name gen_bank, so the macro paths are the
  // same in every lane.
  if (BASE != 0) begin : gen_bank
    btq_sram_base u_bank0 (
      .clk          (clk),
      .chip_enable  (bank_enable[0]),
      .write_enable (bank_write[0]),
      .address      (bank_address[0]),
      .write_data   (op_write_data[0]),
      .read_data    (bank_read_data[0])
    );

    btq_sram_base u_bank1 (
      .clk          (clk),
      .chip_enable  (bank_enable[1]),
      .write_enable (bank_write[1]),
      .address      (bank_address[1]),
      .write_data   (op_write_data[1]),
      .read_data    (bank_read_data[1])
    );
  end else begin : gen_bank
    btq_sram_tagged u_bank0 (
      .clk          (clk),
      .chip_enable  (bank_enable[0]),
      .write_enable (bank_write[0]),
      .address      (bank_address[0]),
      .write_data   (op_write_data[0]),
      .read_data    (bank_read_data[0])
    );

    btq_sram_tagged u_bank1 (
      .clk          (clk),
      .chip_enable  (bank_enable[1]),
      .write_enable (bank_write[1]),
      .address      (bank_address[1]),
      .write_data   (op_write_data[1]),
      .read_data    (bank_read_data[1])
    );
  end

  // Row output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pred_read_valid <= 1'b0;
      pred_rsp_valid <= 1'b0;
    end else begin
      pred_read_valid <= pred_in_valid;
      pred_rsp_valid <= pred_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pred_in_valid) begin
      pred_read_bank <= pred_in_index[IDX_W-1];
    end
  end

  // The gate also opens in reset, so that the rows read zero then.
  btq_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (pred_read_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (!rst_n) begin
      pred_rsp_row <= '0;
    end else begin
      pred_rsp_row <= bank_read_data[pred_read_bank];
    end
  end

  // Input queue
  // Entry 0 is the head, so the buffer compare starts from a register.
  if (BASE != 0) begin : gen_base_payload
    assign request_payload = {req_row, req_half, req_dir, req_move};
    assign {head_row, head_half, head_dir, head_move} = queue_entry[0];
    assign head_tag = '0;
    assign head_op = '0;
    assign head_up = '0;
    assign head_down = '0;
  end else begin : gen_tagged_payload
    assign request_payload = {req_row, req_tag, req_op, req_dir[3:0], req_up, req_down};
    assign {head_row, head_tag, head_op, head_dir[3:0], head_up, head_down} = queue_entry[0];
    assign head_dir[15:4] = '0;
    assign head_half = 1'b0;
    assign head_move = '0;
  end

  assign head_valid = queue_count != 3'd0;
  assign write_position = head_take ? queue_count - 3'd1 : queue_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + {2'd0, req_valid} - {2'd0, head_take};
    end
  end

  // An entry at or above the last valid one loads the new request, a lower one
  // loads its neighbour, so only the clock enables wait for the head decision.
  for (genvar i = 0; i < LANE_QUEUE_DEPTH; i++) begin : gen_queue
    logic                 fill;
    logic                 shift;
    logic                 entry_clk;
    logic [PAYLOAD_W-1:0] entry;

    assign queue_entry[i] = entry;

    assign fill = req_valid && write_position == i;
    assign shift = head_take && i + 1 < queue_count;

    btq_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (fill || shift),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    if (i == LANE_QUEUE_DEPTH - 1) begin : gen_tail
      always_ff @(posedge entry_clk) begin
        entry <= request_payload;
      end
    end else begin : gen_body
      always_ff @(posedge entry_clk) begin
        entry <= i + 1 >= queue_count ? request_payload : queue_entry[i+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= head_take;
    end
  end

  // Pending-update buffer
  btq_pub #(
    .BASE (BASE)
  ) u_pub (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .clear_done     (clear_done),
    .head_valid     (head_valid),
    .head_row       (head_row),
    .head_tag       (head_tag),
    .head_op        (head_op),
    .head_dir       (head_dir),
    .head_up        (head_up),
    .head_down      (head_down),
    .head_half      (head_half),
    .head_move      (head_move),
    .head_take      (head_take),
    .op_valid       (op_valid),
    .op_write       (op_write),
    .op_address     (op_address),
    .op_write_data  (op_write_data),
    .op_go          (op_go),
    .bank_read_data (bank_read_data),
    .ev_alloc       (merge_alloc),
    .ev_alloc_drop  (merge_alloc_drop),
    .ev_tag_miss    (merge_tag_miss)
  );

  // Event counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_alloc <= '0;
      ev_alloc_drop <= '0;
      ev_tag_miss <= '0;
    end else begin
      ev_alloc <= merge_alloc;
      ev_alloc_drop <= merge_alloc_drop;
      ev_tag_miss <= merge_tag_miss;
    end
  end

endmodule
