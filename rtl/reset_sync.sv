// -----------------------------------------------------------------------------
// reset_sync.sv : two-flop reset synchronizer with test bypass
// -----------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic reset_n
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

endmodule
