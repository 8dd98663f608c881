// Control and status registers of the core domain.
// The APB crossing presents one access at a time, and the read data and error are answered in
// the same cycle from the held request. Event counters take the units' pulses through a short
// pipeline, with the lanes' per-cycle counts registered and summed before they are added.
module btq_csr #(
  parameter int NUM_TABLES = 7
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     clear_done,

  input  logic                     req_valid,
  input  logic                     req_write,
  input  logic [11:0]              req_addr,
  input  logic [31:0]              req_wdata,
  output logic [31:0]              rsp_rdata,
  output logic                     rsp_error,

  output logic                     train_enable,
  output logic                     alloc_enable,
  output logic                     age_enable,
  output logic [16:0]              aging_period,

  input  logic [7:0]               live_count,
  input  logic [4:0]               upper_held,
  input  logic                     sweep_active,

  input  logic                     ev_trained,
  input  logic                     ev_dropped_block,
  input  logic                     ev_sweep,
  input  logic                     ev_rdr_ignored,
  input  logic [1:0]               ev_ret_skipped,
  input  logic [1:0]               ev_ret_stray,
  input  logic [3*NUM_TABLES-1:0]  ev_alloc,
  input  logic [3*NUM_TABLES-1:0]  ev_alloc_drop,
  input  logic [3*NUM_TABLES-1:0]  ev_tag_miss
);

  localparam int T = NUM_TABLES;
  localparam int SUM_W = $clog2(4 * NUM_TABLES + 1);
  localparam logic [16:0] PERIOD_FLOOR = 17'd4096;

  // Word offsets
  localparam logic [9:0] ADDR_CTRL = 10'h000;
  localparam logic [9:0] ADDR_AGING_PERIOD = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_ID = 10'h003;
  localparam logic [9:0] ADDR_TRAINED = 10'h004;
  localparam logic [9:0] ADDR_ALLOCS = 10'h005;
  localparam logic [9:0] ADDR_ALLOC_DROP = 10'h006;
  localparam logic [9:0] ADDR_UPD_TAGMISS = 10'h007;
  localparam logic [9:0] ADDR_SWEEPS = 10'h008;
  localparam logic [9:0] ADDR_RDR_IGNORED = 10'h009;
  localparam logic [9:0] ADDR_RET_SKIPPED = 10'h00A;
  localparam logic [9:0] ADDR_RET_STRAY = 10'h00B;
  localparam logic [9:0] ADDR_DROPPED_BLOCKS = 10'h00C;

  logic [9:0] word;
  logic       mapped;
  logic       writable;
  logic       write_ctrl;
  logic       write_period;

  assign word = req_addr[11:2];
  assign mapped = word <= ADDR_DROPPED_BLOCKS;
  assign writable = (word == ADDR_CTRL) || (word == ADDR_AGING_PERIOD);

  // Errors: unmapped, read-only, or tables still clearing
  assign rsp_error = !clear_done || !mapped || (req_write && !writable);
  assign write_ctrl = req_valid && req_write && !rsp_error && (word == ADDR_CTRL);
  assign write_period = req_valid && req_write && !rsp_error && (word == ADDR_AGING_PERIOD);

  // Writable registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_enable <= 1'b1;
      alloc_enable <= 1'b1;
      age_enable <= 1'b1;
      aging_period <= 17'd65536;
    end else begin
      if (write_ctrl) begin
        train_enable <= req_wdata[0];
        alloc_enable <= req_wdata[1];
        age_enable <= req_wdata[2];
      end
      if (write_period) begin
        if (req_wdata[16:0] < PERIOD_FLOOR) begin
          aging_period <= PERIOD_FLOOR;
        end else begin
          aging_period <= req_wdata[16:0];
        end
      end
    end
  end

  // Unit events, registered next to the counters
  logic       trained_q;
  logic       dropped_block_q;
  logic       sweep_q;
  logic       rdr_ignored_q;
  logic [1:0] ret_skipped_q;
  logic [1:0] ret_stray_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trained_q <= 1'b0;
      dropped_block_q <= 1'b0;
      sweep_q <= 1'b0;
      rdr_ignored_q <= 1'b0;
      ret_skipped_q <= '0;
      ret_stray_q <= '0;
    end else begin
      trained_q <= ev_trained;
      dropped_block_q <= ev_dropped_block;
      sweep_q <= ev_sweep;
      rdr_ignored_q <= ev_rdr_ignored;
      ret_skipped_q <= ev_ret_skipped;
      ret_stray_q <= ev_ret_stray;
    end
  end

  // Lane event counts, registered then summed
  logic [3*T-1:0]   alloc_q;
  logic [3*T-1:0]   alloc_drop_q;
  logic [3*T-1:0]   tag_miss_q;
  logic [SUM_W-1:0] alloc_sum;
  logic [SUM_W-1:0] alloc_drop_sum;
  logic [SUM_W-1:0] tag_miss_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_q <= '0;
      alloc_drop_q <= '0;
      tag_miss_q <= '0;
    end else begin
      alloc_q <= ev_alloc;
      alloc_drop_q <= ev_alloc_drop;
      tag_miss_q <= ev_tag_miss;
    end
  end

  logic [SUM_W-1:0] alloc_total;
  logic [SUM_W-1:0] alloc_drop_total;
  logic [SUM_W-1:0] tag_miss_total;

  always_comb begin
    alloc_total = '0;
    alloc_drop_total = '0;
    tag_miss_total = '0;
    for (int t = 0; t < T; t++) begin
      alloc_total = alloc_total + SUM_W'(alloc_q[3*t +: 3]);
      alloc_drop_total = alloc_drop_total + SUM_W'(alloc_drop_q[3*t +: 3]);
      tag_miss_total = tag_miss_total + SUM_W'(tag_miss_q[3*t +: 3]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_sum <= '0;
      alloc_drop_sum <= '0;
      tag_miss_sum <= '0;
    end else begin
      alloc_sum <= alloc_total;
      alloc_drop_sum <= alloc_drop_total;
      tag_miss_sum <= tag_miss_total;
    end
  end

  // Event counters
  logic [31:0] trained_counter;
  logic [31:0] alloc_counter;
  logic [31:0] alloc_drop_counter;
  logic [31:0] tag_miss_counter;
  logic [31:0] sweep_counter;
  logic [31:0] rdr_ignored_counter;
  logic [31:0] ret_skipped_counter;
  logic [31:0] ret_stray_counter;
  logic [31:0] dropped_block_counter;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trained_counter <= '0;
      alloc_counter <= '0;
      alloc_drop_counter <= '0;
      tag_miss_counter <= '0;
      sweep_counter <= '0;
      rdr_ignored_counter <= '0;
      ret_skipped_counter <= '0;
      ret_stray_counter <= '0;
      dropped_block_counter <= '0;
    end else begin
      trained_counter <= trained_counter + 32'(trained_q);
      alloc_counter <= alloc_counter + 32'(alloc_sum);
      alloc_drop_counter <= alloc_drop_counter + 32'(alloc_drop_sum);
      tag_miss_counter <= tag_miss_counter + 32'(tag_miss_sum);
      sweep_counter <= sweep_counter + 32'(sweep_q);
      rdr_ignored_counter <= rdr_ignored_counter + 32'(rdr_ignored_q);
      ret_skipped_counter <= ret_skipped_counter + 32'(ret_skipped_q);
      ret_stray_counter <= ret_stray_counter + 32'(ret_stray_q);
      dropped_block_counter <= dropped_block_counter + 32'(dropped_block_q);
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    case (word)
      ADDR_CTRL:           read_value = {29'd0, age_enable, alloc_enable, train_enable};
      ADDR_AGING_PERIOD:   read_value = {15'd0, aging_period};
      ADDR_STATUS:         read_value = {7'd0, sweep_active, 3'd0, upper_held, live_count, 7'd0, !clear_done};
      ADDR_ID:             read_value = 32'h0BD7_0000 | 32'(NUM_TABLES);
      ADDR_TRAINED:        read_value = trained_counter;
      ADDR_ALLOCS:         read_value = alloc_counter;
      ADDR_ALLOC_DROP:     read_value = alloc_drop_counter;
      ADDR_UPD_TAGMISS:    read_value = tag_miss_counter;
      ADDR_SWEEPS:         read_value = sweep_counter;
      ADDR_RDR_IGNORED:    read_value = rdr_ignored_counter;
      ADDR_RET_SKIPPED:    read_value = ret_skipped_counter;
      ADDR_RET_STRAY:      read_value = ret_stray_counter;
      ADDR_DROPPED_BLOCKS: read_value = dropped_block_counter;
      default:             read_value = '0;
    endcase
  end

  assign rsp_rdata = (rsp_error || req_write) ? 32'd0 : read_value;

endmodule
