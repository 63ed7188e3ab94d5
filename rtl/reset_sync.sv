// -----------------------------------------------------------------------------
// reset_sync.sv : two-flop reset synchronizer with test bypass
// -----------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic reset_n,
  output logic reset_ahead
);

  logic first_q;
  logic second_q;

  // The pin is sampled without an asynchronous clear, so the logic behind
  // enters and leaves reset on clock edges only.
  always_ff @(posedge clk) begin
    first_q  <= reset_pin_n;
    second_q <= first_q;
  end

  assign reset_n = test_mode ? reset_pin_n : second_q;

  // Reset, one edge ahead of reset_n, so that gated clocks pass every edge
  // of a reset to registers that reset through their D input. Opening only
  // the first reset edge would need second_q, which can start low at power
  // up. With test_mode the pin is used directly, which passes every reset
  // edge but the first.
  assign reset_ahead = test_mode ? ~reset_pin_n : ~first_q;

endmodule
