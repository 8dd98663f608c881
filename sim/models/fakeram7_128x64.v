// Simulation model of the fakeram7_128x64 macro, synchronous single port
module fakeram7_128x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [6:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] mem [0:127];

  // A write replaces the word and leaves rd_out unknown. Unknown controls
  // make rd_out unknown, and an unknown write enable also spoils the word.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (we_in === 1'b1) begin
        mem[addr_in] <= wd_in;
        rd_out <= 64'bx;
      end else if (we_in === 1'b0) begin
        rd_out <= mem[addr_in];
      end else begin
        mem[addr_in] <= 64'bx;
        rd_out <= 64'bx;
      end
    end else if (ce_in !== 1'b0) begin
      rd_out <= 64'bx;
    end
  end

endmodule
