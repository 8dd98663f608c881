// Reset synchronizer giving a synchronous active-low reset
module btq_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst_n
);

  logic meta;
  logic held;

  // Plain flops sample the pin, because the kit has no scan flop with an
  // asynchronous reset. Assertion therefore takes effect two edges late.
  always_ff @(posedge clk) begin
    meta <= rst_n_pin;
    held <= meta;
  end

  // Test mode drives the reset straight from the pin
  assign rst_n = test_mode ? rst_n_pin : held;

endmodule
