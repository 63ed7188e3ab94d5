// -----------------------------------------------------------------------------
// ventoux_pkg.sv : shared constants and configuration type
// -----------------------------------------------------------------------------

package ventoux_pkg;

  // -------------------------------------------------------------------------
  // Geometry
  // -------------------------------------------------------------------------
  localparam int FILL_WIDTH = 7;
  localparam int H          = (FILL_WIDTH - 1) / 2;
  localparam int COLUMNS    = 160;
  localparam int WORDS      = COLUMNS + 2 * H;
  localparam int ROWS       = 5;

  // -------------------------------------------------------------------------
  // Line-buffer variant
  // -------------------------------------------------------------------------
  localparam bit SINGLE_PORT = ventoux_variant::SINGLE_PORT;
  localparam int BANKS       = ventoux_variant::BANKS;
  localparam int BURST_SHIFT = ventoux_variant::BURST_SHIFT;

  // -------------------------------------------------------------------------
  // Line timing
  // -------------------------------------------------------------------------
  localparam int MIN_LINE  = 176;
  localparam int MIN_ROWS  = 4;
  localparam int LATENCY_C = 216;

  // -------------------------------------------------------------------------
  // Pipeline latencies
  // -------------------------------------------------------------------------
  localparam int FRONT_LATENCY  = 14;
  localparam int FILL_LATENCY   = 10;
  localparam int CORDIC_LATENCY = 13;

  // window register of address 0, in edges after the line start
  localparam int WINDOW_EDGE = FRONT_LATENCY + 168 + BURST_SHIFT;

  // result stages between the phase unit and the output register
  localparam int RESULT_PAD = LATENCY_C - 1 - WINDOW_EDGE - 2 * H - FILL_LATENCY - CORDIC_LATENCY;

  // -------------------------------------------------------------------------
  // Pixel classes
  // -------------------------------------------------------------------------
  localparam logic [1:0] CLASS_STATIC  = 2'd0;
  localparam logic [1:0] CLASS_MOVING  = 2'd1;
  localparam logic [1:0] CLASS_FILLED  = 2'd2;
  localparam logic [1:0] CLASS_INVALID = 2'd3;

  // -------------------------------------------------------------------------
  // Configuration set
  // -------------------------------------------------------------------------
  typedef struct packed {
    logic             enable;
    logic             west_end;
    logic             east_end;
    logic [9:0]       frame_rows;
    logic [7:0]       conf_floor;
    logic [15:0]      pair_weight;
    logic [16*13-1:0] threshold;
  } config_t;

  localparam logic [12:0] THRESHOLD_RESET = 13'd64;

  localparam config_t CONFIG_RESET = '{
    enable:      1'b0,
    west_end:    1'b0,
    east_end:    1'b0,
    frame_rows:  10'd480,
    conf_floor:  8'd16,
    pair_weight: 16'h0000,
    threshold:   {16{THRESHOLD_RESET}}
  };

endpackage
