// =============================================================================
// ungated_root_tb.sv   Testbench with the root and tap gates held open
// =============================================================================

module ungated_root_tb;

  timeunit 1ns;
  timeprecision 1ps;

  ventoux_mac_tb bench ();

  // Results must not depend on the two gates, so every case runs unchanged
  // with both forced open.
  initial begin
    force bench.dut.root_enable = 1'b1;
    force bench.dut.u_pixel_input.tap_enable = 1'b1;
  end

endmodule
