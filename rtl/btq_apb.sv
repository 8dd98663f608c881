// APB slave in the apb_clk domain and its crossing into the core domain.
// An access raises a level request with the address and data held in APB-domain registers, the
// core side answers it once from btq_csr and raises an acknowledge with the response held, and
// both return to zero before the next access (four-phase handshake). Each side is reset by its
// own reset and by the other domain's, seen through a synchronizer, so an access in flight at
// either reset is abandoned on both sides and never replayed. While the core domain is in reset
// or clearing, an access completes at once with PSLVERR.
module btq_apb (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_done,
  output logic        csr_valid,
  output logic        csr_write,
  output logic [11:0] csr_addr,
  output logic [31:0] csr_wdata,
  input  logic [31:0] csr_rdata,
  input  logic        csr_error
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DONE,
    HOLD
  } apb_state_t;

  // Crossing signals
  logic        request;
  logic        acknowledge;
  logic        core_ready;
  logic        request_core;
  logic        acknowledge_apb;
  logic        core_ready_apb;
  logic        apb_alive_core;
  logic [31:0] response_rdata;
  logic        response_error;

  // APB side: pins registered
  logic        select_q;
  logic        enable_q;
  logic        write_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;
  apb_state_t  state;
  logic        access;

  btq_sync #(.WIDTH(1)) u_sync_acknowledge (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_apb)
  );

  // The core state keeps tracking through an APB reset, so that an access in the first cycle
  // after that reset sees the core as it is rather than a reset value of this synchronizer.
  btq_sync #(.WIDTH(1)) u_sync_ready (
    .clk   (apb_clk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (core_ready_apb)
  );

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      select_q <= 1'b0;
      enable_q <= 1'b0;
    end else begin
      select_q <= apb_psel;
      enable_q <= apb_penable;
    end
  end

  // Address and data stop loading when a request is raised and hold until the access ends
  always_ff @(posedge apb_clk) begin
    if (state == IDLE) begin
      write_q <= apb_pwrite;
      addr_q <= apb_paddr;
      wdata_q <= apb_pwdata;
    end
  end

  assign access = select_q && enable_q;

  // The registered pins lag by a cycle, so HOLD skips the access phase that was just answered.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (access && !core_ready_apb) begin
            state <= DONE;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (access && !acknowledge_apb) begin
            state <= WAIT;
            request <= 1'b1;
          end
        end
        WAIT: begin
          if (!core_ready_apb) begin
            state <= DONE;
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (acknowledge_apb) begin
            state <= DONE;
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= response_error;
            apb_prdata <= response_rdata;
          end
        end
        DONE: begin
          state <= HOLD;
          apb_pready <= 1'b0;
          apb_pslverr <= 1'b0;
          apb_prdata <= '0;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Core side
  logic core_side_rst_n;
  logic start;

  btq_sync #(.WIDTH(1)) u_sync_alive (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apb_rst_n),
    .q     (apb_alive_core)
  );

  assign core_side_rst_n = rst_n && apb_alive_core;

  btq_sync #(.WIDTH(1)) u_sync_request (
    .clk   (clk),
    .rst_n (core_side_rst_n),
    .d     (request),
    .q     (request_core)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= clear_done;
    end
  end

  // Start only while core_ready is high. A core reset clears the acknowledge while the APB side
  // may still take the response on the acknowledge it synchronized before, and core_ready stays low
  // through clearing, by which time the APB side has ended the access.
  assign start = request_core && !acknowledge && core_ready;
  assign csr_valid = start;
  assign csr_write = write_q;
  assign csr_addr = addr_q;
  assign csr_wdata = wdata_q;

  always_ff @(posedge clk) begin
    if (!core_side_rst_n) begin
      acknowledge <= 1'b0;
    end else if (start) begin
      acknowledge <= 1'b1;
    end else if (!request_core) begin
      acknowledge <= 1'b0;
    end
  end

  // Response held from the acknowledge until the next start
  always_ff @(posedge clk) begin
    if (start) begin
      response_rdata <= csr_rdata;
      response_error <= csr_error;
    end
  end

  // Access checks across both resets. The core side starts an access only within the synchronizer's
  // delay of the request's rise, so a start on a request held from before a core reset is a replay,
  // and it never reloads the response while the APB side may be taking it.
  assert property (@(posedge clk) start |-> request && !$past(request, 4))
    else $error("the core side started an access that the APB side had not just requested");
  assert property (@(posedge clk) state == WAIT && acknowledge_apb |-> !start)
    else $error("the response reloaded while the APB side may take it");

endmodule
