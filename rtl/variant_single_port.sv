// -----------------------------------------------------------------------------
// variant_single_port.sv : single-port line-buffer derivative
// -----------------------------------------------------------------------------

package ventoux_variant;

  // Six banks, so the row being written is never read. The burst starts two
  // edges later, after the six halo words are in the newest bank.
  localparam bit         SINGLE_PORT   = 1'b1;
  localparam int         BANKS         = 6;
  localparam int         BURST_SHIFT   = 2;
  localparam int         TEST_GAP      = 1;
  localparam logic [3:0] BASE_REVISION = 4'd3;

endpackage
