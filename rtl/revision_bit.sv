// -----------------------------------------------------------------------------
// revision_bit.sv : one metal-revision bit from a tie pair
// -----------------------------------------------------------------------------

module revision_bit #(
  parameter bit VALUE = 1'b0
) (
  input  logic select,
  output logic value
);

  logic high;
  logic low;
  logic tied;

  // Both tie cells stand side by side, and the read gate takes one of them,
  // so a later revision flips the bit by a change of Metal1, Metal2 and
  // vias alone. Synthesis and layout keep all three cells.
  sg13g2_tiehi u_high (
    .L_HI (high)
  );

  sg13g2_tielo u_low (
    .L_LO (low)
  );

  assign tied = VALUE ? high : low;

  sg13g2_and2_1 u_read (
    .A (select),
    .B (tied),
    .X (value)
  );

endmodule
