// -----------------------------------------------------------------------------
// variant_two_port.sv : two-port line-buffer variant, release 1.6 base
// -----------------------------------------------------------------------------

package ventoux_variant;

  localparam bit         SINGLE_PORT   = 1'b0;
  localparam int         BANKS         = 5;
  localparam int         BURST_SHIFT   = 0;
  localparam int         TEST_GAP      = 0;
  localparam logic [3:0] BASE_REVISION = 4'd2;

endpackage
