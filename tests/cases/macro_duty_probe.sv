// Rising edges of each SRAM macro clock pin, and of those the edges with the port enabled, for the power study

module macro_duty_probe #(
  parameter string MACRO = "oder_btq",
  parameter string PIN = "clk"
) (
  input wire clk,
  input wire enable
);

  longint edges = 0;
  longint enabled = 0;
  longint unknown = 0;

  // The enable comes from registers on the same edge, so its value here is the one before the edge,
  // as the macro model samples it. A gated clock goes to X while its enable is unknown after power-up,
  // and those edges are counted apart.
  always @(posedge clk) begin
    if (clk !== 1'b1) begin
      unknown = unknown + 1;
    end else begin
      edges = edges + 1;
      if (enable === 1'b1) begin
        enabled = enabled + 1;
      end else if (enable !== 1'b0) begin
        unknown = unknown + 1;
      end
    end
  end

  final begin
    $display("DUTY %m %s %s %0d %0d %0d", MACRO, PIN, edges, enabled, unknown);
  end

endmodule

// Macro clock pins and their port enables
bind fakeram_256x64 macro_duty_probe #(.MACRO("fakeram_256x64"), .PIN("clk")) u_duty_clk (.clk(clk), .enable(ce_in));
bind fakeram7_128x64 macro_duty_probe #(.MACRO("fakeram7_128x64"), .PIN("clk")) u_duty_clk (.clk(clk), .enable(ce_in));
bind fakeregfile_128x64 macro_duty_probe #(.MACRO("fakeregfile_128x64"), .PIN("wclk")) u_duty_wclk (.clk(wclk), .enable(wen_in));
bind fakeregfile_128x64 macro_duty_probe #(.MACRO("fakeregfile_128x64"), .PIN("rclk")) u_duty_rclk (.clk(rclk), .enable(ren_in));

// Core clock at the block's port
bind oder_btq macro_duty_probe #(.MACRO("oder_btq"), .PIN("clk")) u_duty_core (.clk(clk), .enable(1'b1));
