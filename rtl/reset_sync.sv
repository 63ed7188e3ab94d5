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

  // The test bypass is a kit multiplexer, which synthesis keeps as it is, so
  // case analysis on test_mode takes the pin off every functional path.
  // Merged into other logic, it left a path from the pin through the AXI
  // ready outputs that case analysis could not remove.
  sg13g2_mux2_1 u_bypass (
    .A0 (second_q),
    .A1 (reset_pin_n),
    .S  (test_mode),
    .X  (reset_n)
  );

endmodule
