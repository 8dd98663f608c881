// Simulation model of the fakeregfile_128x64 macro, one write and one read port
module fakeregfile_128x64 (
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] words [0:127];

  // Write port, bits under the mask only
  always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      words[waddr_in] <= (words[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      words[waddr_in] <= 64'bx;
    end
  end

  // Read port. Both ports update after the edge, so a read of the word
  // written on the same edge returns the old word.
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      rdata_out <= words[raddr_in];
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 64'bx;
    end
  end

endmodule
