// Oder-BTQ: branch-predictor training queue and tagged tables of one core
module oder_btq #(
  parameter int NUM_TABLES = 7
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      apb_clk,
  input  logic                      apb_rst_n,
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [15:0]               scan_in,
  output logic [15:0]               scan_out,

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

  input  logic                      pred_valid,
  input  logic [9*NUM_TABLES-1:0]   pred_idx,
  input  logic [7:0]                pred_base_idx,
  output logic                      pred_rsp_valid,
  output logic [64*NUM_TABLES-1:0]  pred_row,
  output logic [63:0]               pred_base_row,

  input  logic                      rdr_valid,
  input  logic [7:0]                rdr_id,
  output logic                      rdr_rsp_valid,
  output logic                      rdr_rsp_live,
  output logic [42:0]               rdr_rsp_pc,
  output logic [11:0]               rdr_rsp_hist,

  input  logic [1:0]                ret_valid,
  output logic                      ret_ready,
  input  logic [15:0]               ret_id,
  input  logic [7:0]                ret_slot,
  input  logic [1:0]                ret_branch,
  input  logic [1:0]                ret_taken,
  input  logic [1:0]                ret_mispredict,
  input  logic [1:0]                ret_end,

  input  logic                      apb_psel,
  input  logic                      apb_penable,
  input  logic                      apb_pwrite,
  input  logic [11:0]               apb_paddr,
  input  logic [31:0]               apb_pwdata,
  output logic [31:0]               apb_prdata,
  output logic                      apb_pready,
  output logic                      apb_pslverr
);

  localparam int T = NUM_TABLES;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Reset synchronizers
  logic core_rst_n;
  logic apb_domain_rst_n;

  btq_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  btq_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_n_pin (apb_rst_n),
    .test_mode (test_mode),
    .rst_n     (apb_domain_rst_n)
  );

  // Metadata queue and retire
  logic           clear_done;
  logic [7:0]     head_id;
  logic [7:0]     open_id;
  logic [7:0]     count_id;
  logic [7:0]     open_count;
  logic           squash;
  logic           squash_released;
  logic [7:0]     squash_id;
  logic           ahead_valid;
  logic [255:0]   ahead_entry;
  logic [7:0]     live_count;
  logic [4:0]     upper_held;
  logic           ev_rdr_ignored;
  logic [1:0]     ev_ret_skipped;
  logic [1:0]     ev_ret_stray;

  btq_mdq #(
    .NUM_TABLES (T)
  ) u_mdq (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .clear_done      (clear_done),
    .md_valid        (md_valid),
    .md_ready        (md_ready),
    .md_id           (md_id),
    .md_pc           (md_pc),
    .md_mask         (md_mask),
    .md_hist         (md_hist),
    .md_group        (md_group),
    .md_idx          (md_idx),
    .md_tag          (md_tag),
    .md_uzero        (md_uzero),
    .rdr_valid       (rdr_valid),
    .rdr_id          (rdr_id),
    .rdr_rsp_valid   (rdr_rsp_valid),
    .rdr_rsp_live    (rdr_rsp_live),
    .rdr_rsp_pc      (rdr_rsp_pc),
    .rdr_rsp_hist    (rdr_rsp_hist),
    .head_id         (head_id),
    .open_id         (open_id),
    .count_id        (count_id),
    .open_count      (open_count),
    .squash          (squash),
    .squash_released (squash_released),
    .squash_id       (squash_id),
    .ahead_valid     (ahead_valid),
    .ahead_entry     (ahead_entry),
    .live_count      (live_count),
    .upper_held      (upper_held),
    .ev_rdr_ignored  (ev_rdr_ignored)
  );

  logic              blk_valid;
  logic              blk_ready;
  logic [10:0]       blk_pc_low;
  logic [39:0]       blk_group;
  logic [9*T-1:0]    blk_idx;
  logic [11*T-1:0]   blk_tag;
  logic [4*T-1:0]    blk_uzero;
  logic [15:0]       blk_branch;
  logic [15:0]       blk_taken;
  logic              blk_mis_valid;
  logic [3:0]        blk_mis_slot;

  // The slot mask is not used by training
  btq_retire #(
    .NUM_TABLES (T)
  ) u_retire (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .ret_valid       (ret_valid),
    .ret_ready       (ret_ready),
    .ret_id          (ret_id),
    .ret_slot        (ret_slot),
    .ret_branch      (ret_branch),
    .ret_taken       (ret_taken),
    .ret_mispredict  (ret_mispredict),
    .ret_end         (ret_end),
    .head_id         (head_id),
    .open_id         (open_id),
    .count_id        (count_id),
    .open_count      (open_count),
    .squash          (squash),
    .squash_released (squash_released),
    .squash_id       (squash_id),
    .ahead_valid     (ahead_valid),
    .ahead_entry     (ahead_entry),
    .blk_valid       (blk_valid),
    .blk_ready       (blk_ready),
    .blk_pc_low      (blk_pc_low),
    .blk_mask        (),
    .blk_group       (blk_group),
    .blk_idx         (blk_idx),
    .blk_tag         (blk_tag),
    .blk_uzero       (blk_uzero),
    .blk_branch      (blk_branch),
    .blk_taken       (blk_taken),
    .blk_mis_valid   (blk_mis_valid),
    .blk_mis_slot    (blk_mis_slot),
    .ev_ret_skipped  (ev_ret_skipped),
    .ev_ret_stray    (ev_ret_stray)
  );

  // Training
  logic              train_enable;
  logic              alloc_enable;
  logic              age_enable;
  logic [16:0]       aging_period;
  logic [T:0]        train_valid;
  logic [7:0]        train_base_row;
  logic              train_base_half;
  logic [15:0]       train_base_move;
  logic [15:0]       train_base_dir;
  logic [9*T-1:0]    train_row;
  logic [11*T-1:0]   train_tag;
  logic [8*T-1:0]    train_op;
  logic [4*T-1:0]    train_dir;
  logic [4*T-1:0]    train_up;
  logic [4*T-1:0]    train_down;
  logic [T:0]        lane_credit;
  logic [T:0]        credit_q;
  logic              ev_trained;
  logic              ev_dropped_block;
  logic              ev_sweep;
  logic              sweep_active;

  btq_train #(
    .NUM_TABLES (T)
  ) u_train (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .blk_valid        (blk_valid),
    .blk_ready        (blk_ready),
    .blk_pc_low       (blk_pc_low),
    .blk_group        (blk_group),
    .blk_idx          (blk_idx),
    .blk_tag          (blk_tag),
    .blk_uzero        (blk_uzero),
    .blk_branch       (blk_branch),
    .blk_taken        (blk_taken),
    .blk_mis_valid    (blk_mis_valid),
    .blk_mis_slot     (blk_mis_slot),
    .train_enable     (train_enable),
    .alloc_enable     (alloc_enable),
    .age_enable       (age_enable),
    .aging_period     (aging_period),
    .req_valid        (train_valid),
    .req_base_row     (train_base_row),
    .req_base_half    (train_base_half),
    .req_base_move    (train_base_move),
    .req_base_dir     (train_base_dir),
    .req_row          (train_row),
    .req_tag          (train_tag),
    .req_op           (train_op),
    .req_dir          (train_dir),
    .req_up           (train_up),
    .req_down         (train_down),
    .credit           (credit_q),
    .ev_trained       (ev_trained),
    .ev_dropped_block (ev_dropped_block),
    .ev_sweep         (ev_sweep),
    .sweep_active     (sweep_active)
  );

  // Credit return register
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      credit_q <= '0;
    end else begin
      credit_q <= lane_credit;
    end
  end

  // Base lane transport stage
  logic        base_valid_q;
  logic [7:0]  base_row_q;
  logic        base_half_q;
  logic [15:0] base_move_q;
  logic [15:0] base_dir_q;
  logic        clk_base_transport;
  logic [T:0]  lane_clear_done;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      base_valid_q <= 1'b0;
    end else begin
      base_valid_q <= train_valid[0];
    end
  end

  btq_clock_gate u_gate_base (
    .clk         (clk),
    .enable      (train_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (clk_base_transport)
  );

  always_ff @(posedge clk_base_transport) begin
    base_row_q <= train_base_row;
    base_half_q <= train_base_half;
    base_move_q <= train_base_move;
    base_dir_q <= train_base_dir;
  end

  btq_lane #(
    .BASE (1)
  ) u_lane_base (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .pred_valid     (pred_valid),
    .pred_idx       (pred_base_idx),
    .pred_rsp_valid (pred_rsp_valid),
    .pred_rsp_row   (pred_base_row),
    .clear_done     (lane_clear_done[0]),
    .req_valid      (base_valid_q),
    .req_row        (base_row_q),
    .req_tag        (11'd0),
    .req_op         (8'd0),
    .req_dir        (base_dir_q),
    .req_up         (4'd0),
    .req_down       (4'd0),
    .req_half       (base_half_q),
    .req_move       (base_move_q),
    .credit         (lane_credit[0]),
    .ev_alloc       (),
    .ev_alloc_drop  (),
    .ev_tag_miss    ()
  );

  // Tagged lanes with their transport stages
  logic [3*T-1:0] ev_alloc;
  logic [3*T-1:0] ev_alloc_drop;
  logic [3*T-1:0] ev_tag_miss;

  for (genvar t = 1; t <= T; t++) begin : gen_tag
    logic        valid_q;
    logic [8:0]  row_q;
    logic [10:0] tag_q;
    logic [7:0]  op_q;
    logic [3:0]  dir_q;
    logic [3:0]  up_q;
    logic [3:0]  down_q;
    logic        clk_transport;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= train_valid[t];
      end
    end

    btq_clock_gate u_gate (
      .clk         (clk),
      .enable      (train_valid[t]),
      .test_enable (scan_en),
      .gated_clk   (clk_transport)
    );

    always_ff @(posedge clk_transport) begin
      row_q <= train_row[9*(t-1) +: 9];
      tag_q <= train_tag[11*(t-1) +: 11];
      op_q <= train_op[8*(t-1) +: 8];
      dir_q <= train_dir[4*(t-1) +: 4];
      up_q <= train_up[4*(t-1) +: 4];
      down_q <= train_down[4*(t-1) +: 4];
    end

    btq_lane #(
      .BASE (0)
    ) u_lane (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .pred_valid     (pred_valid),
      .pred_idx       (pred_idx[9*(t-1) +: 9]),
      .pred_rsp_valid (),
      .pred_rsp_row   (pred_row[64*(t-1) +: 64]),
      .clear_done     (lane_clear_done[t]),
      .req_valid      (valid_q),
      .req_row        (row_q),
      .req_tag        (tag_q),
      .req_op         (op_q),
      .req_dir        ({12'd0, dir_q}),
      .req_up         (up_q),
      .req_down       (down_q),
      .req_half       (1'b0),
      .req_move       (16'd0),
      .credit         (lane_credit[t]),
      .ev_alloc       (ev_alloc[3*(t-1) +: 3]),
      .ev_alloc_drop  (ev_alloc_drop[3*(t-1) +: 3]),
      .ev_tag_miss    (ev_tag_miss[3*(t-1) +: 3])
    );
  end

  assign clear_done = &lane_clear_done;

  // Registers and the APB crossing
  logic        csr_valid;
  logic        csr_write;
  logic [11:0] csr_addr;
  logic [31:0] csr_wdata;
  logic [31:0] csr_rdata;
  logic        csr_error;

  btq_csr #(
    .NUM_TABLES (T)
  ) u_csr (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .clear_done       (clear_done),
    .req_valid        (csr_valid),
    .req_write        (csr_write),
    .req_addr         (csr_addr),
    .req_wdata        (csr_wdata),
    .rsp_rdata        (csr_rdata),
    .rsp_error        (csr_error),
    .train_enable     (train_enable),
    .alloc_enable     (alloc_enable),
    .age_enable       (age_enable),
    .aging_period     (aging_period),
    .live_count       (live_count),
    .upper_held       (upper_held),
    .sweep_active     (sweep_active),
    .ev_trained       (ev_trained),
    .ev_dropped_block (ev_dropped_block),
    .ev_sweep         (ev_sweep),
    .ev_rdr_ignored   (ev_rdr_ignored),
    .ev_ret_skipped   (ev_ret_skipped),
    .ev_ret_stray     (ev_ret_stray),
    .ev_alloc         (ev_alloc),
    .ev_alloc_drop    (ev_alloc_drop),
    .ev_tag_miss      (ev_tag_miss)
  );

  btq_apb u_apb (
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_domain_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk         (clk),
    .rst_n       (core_rst_n),
    .clear_done  (clear_done),
    .csr_valid   (csr_valid),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_rdata   (csr_rdata),
    .csr_error   (csr_error)
  );

endmodule
