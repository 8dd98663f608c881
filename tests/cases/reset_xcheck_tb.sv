// Four-state reset check: every control output is known once both resets have acted and ended
`timescale 1ns / 1ps
module reset_xcheck_tb;

  localparam int NUM_TABLES = 7;
  localparam real CORE_PERIOD = 1.176;
  localparam real APB_PERIOD = 10.0;
  localparam int CHECK_CYCLES = 400;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(APB_PERIOD / 2) apb_clk = ~apb_clk;

  // Control outputs
  logic        md_ready;
  logic        ret_ready;
  logic        pred_rsp_valid;
  logic        rdr_rsp_valid;
  logic        rdr_rsp_live;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [15:0] scan_out;

  // Data outputs, not judged
  logic [7:0]               md_id;
  logic [64*NUM_TABLES-1:0] pred_row;
  logic [63:0]              pred_base_row;
  logic [42:0]              rdr_rsp_pc;
  logic [11:0]              rdr_rsp_hist;
  logic [31:0]              apb_prdata;

  // Every input is held idle and known, so an unknown output comes from the design's own state
  oder_btq dut (
    .clk(clk),
    .rst_n(rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'b0),
    .scan_out(scan_out),
    .md_valid(1'b0),
    .md_ready(md_ready),
    .md_id(md_id),
    .md_pc(43'b0),
    .md_mask(16'b0),
    .md_hist(12'b0),
    .md_group(40'b0),
    .md_idx({9 * NUM_TABLES{1'b0}}),
    .md_tag({11 * NUM_TABLES{1'b0}}),
    .md_uzero({4 * NUM_TABLES{1'b0}}),
    .pred_valid(1'b0),
    .pred_idx({9 * NUM_TABLES{1'b0}}),
    .pred_base_idx(8'b0),
    .pred_rsp_valid(pred_rsp_valid),
    .pred_row(pred_row),
    .pred_base_row(pred_base_row),
    .rdr_valid(1'b0),
    .rdr_id(8'b0),
    .rdr_rsp_valid(rdr_rsp_valid),
    .rdr_rsp_live(rdr_rsp_live),
    .rdr_rsp_pc(rdr_rsp_pc),
    .rdr_rsp_hist(rdr_rsp_hist),
    .ret_valid(2'b0),
    .ret_ready(ret_ready),
    .ret_id(16'b0),
    .ret_slot(8'b0),
    .ret_branch(2'b0),
    .ret_taken(2'b0),
    .ret_mispredict(2'b0),
    .ret_end(2'b0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'b0),
    .apb_pwdata(32'b0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  int unknown_cycles = 0;

  task automatic check_outputs(input int cycle);
    // scan_out is left out: in functional mode it is the state of the last flop of each chain,
    // which holds data with no reset, and it carries meaning only while shifting.
    logic [6:0] control;
    control = {md_ready, ret_ready, pred_rsp_valid, rdr_rsp_valid, rdr_rsp_live, apb_pready, apb_pslverr};
    if ($isunknown(control)) begin
      unknown_cycles++;
      if (unknown_cycles <= 10) begin
        $display("cycle %0d: md_ready=%b ret_ready=%b pred_rsp_valid=%b rdr_rsp_valid=%b rdr_rsp_live=%b apb_pready=%b apb_pslverr=%b scan_out=%b",
                 cycle, md_ready, ret_ready, pred_rsp_valid, rdr_rsp_valid, rdr_rsp_live, apb_pready, apb_pslverr, scan_out);
      end
    end
  endtask

  // Both resets held over several cycles of each clock, released apart and off each clock's edge
  initial begin
    repeat (40) @(posedge clk);
    repeat (4) @(posedge apb_clk);
    #(APB_PERIOD / 4) apb_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #(CORE_PERIOD / 4) rst_n = 1'b1;

    // The clearing after the core reset takes 256 cycles, so the window runs past its end
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs(cycle);
    end

    if (unknown_cycles != 0) begin
      $error("RESET XCHECK FAIL: a control output was unknown in %0d of %0d cycles after reset", unknown_cycles, CHECK_CYCLES);
    end else begin
      $display("RESET XCHECK PASS: every control output known over %0d cycles after reset, md_ready=%b ret_ready=%b at the end",
               CHECK_CYCLES, md_ready, ret_ready);
    end
    $finish;
  end

endmodule
