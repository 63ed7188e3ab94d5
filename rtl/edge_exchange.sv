// -----------------------------------------------------------------------------
// edge_exchange.sv : halo exchange with both neighbor instances
// -----------------------------------------------------------------------------

module edge_exchange
  import ventoux_pkg::*;
(
  input  logic            clk,
  input  logic            core_clk,
  input  logic            reset_n,
  input  logic            scan_en,

  input  logic            solved_valid,
  input  logic            solved_valid_early,
  input  logic [31:0]     solved_word,
  input  logic [7:0]      solved_col,

  input  logic            cfg_enable,
  input  logic            cfg_west_end,
  input  logic            cfg_east_end,

  output logic [32:0]     xw_out,
  input  logic [32:0]     xw_in,
  output logic [32:0]     xe_out,
  input  logic [32:0]     xe_in,

  output logic [H*32-1:0] halo_west,
  output logic [H*32-1:0] halo_east,
  output logic            link_error_west,
  output logic            link_error_east,
  output logic            link_decision,

  // root gate terms
  output logic            core_wake,
  output logic            core_gates_open
);

  // ---------------------------------------------------------------------------
  // Row positions
  // ---------------------------------------------------------------------------

  // Position k is held from edge t0+F+k, where t0 is the pix_sol cycle and
  // column 0 leaves the front end at edge t0+F.
  localparam int EAST_FIRST  = 2;
  localparam int WEST_FIRST  = COLUMNS + 2 - H;
  localparam int DECISION    = COLUMNS + 2;
  localparam int LAST_COLUMN = COLUMNS - 1;

  logic [7:0] position_q;
  logic       row_start;
  logic       row_west_end_q;
  logic       row_east_end_q;

  assign row_start = solved_valid && solved_col == 8'd0 && cfg_enable;

  // The row state changes only from a row start to the decision, in the
  // edge after it, and in reset.
  logic row_open_next;
  logic row_open_q;
  logic row_clk;

  assign row_open_next = solved_valid_early | (position_q != 8'd0);

  always_ff @(posedge clk) begin
    row_open_q <= row_open_next;
  end

  clock_gate u_row_gate (
    .clk       (core_clk),
    .enable    (row_open_q | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (!reset_n) begin
      position_q <= 8'd0;
    end else if (row_start) begin
      position_q <= 8'd1;
    end else if (position_q == 8'(DECISION)) begin
      position_q <= 8'd0;
    end else if (position_q != 8'd0) begin
      position_q <= position_q + 8'd1;
    end
  end

  // The END flags are held for the row because the next frame's pix_sof can
  // reload the front-end copy before the west decision at L = 176.
  always_ff @(posedge row_clk) begin
    if (!reset_n) begin
      row_west_end_q <= 1'b0;
      row_east_end_q <= 1'b0;
    end else if (row_start) begin
      row_west_end_q <= cfg_west_end;
      row_east_end_q <= cfg_east_end;
    end
  end

  // ---------------------------------------------------------------------------
  // Exchange flops
  // ---------------------------------------------------------------------------

  logic [32:0] xw_out_q;
  logic [32:0] xe_out_q;
  logic [32:0] xw_in_q;
  logic [32:0] xe_in_q;
  logic        send_west;
  logic        send_east;

  assign send_west = solved_valid && solved_col < 8'(H);
  assign send_east = solved_valid && solved_col >= 8'(COLUMNS - H) && solved_col < 8'(COLUMNS);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      xw_out_q <= 33'b0;
      xe_out_q <= 33'b0;
    end else begin
      xw_out_q <= send_west ? {1'b1, solved_word} : 33'b0;
      xe_out_q <= send_east ? {1'b1, solved_word} : 33'b0;
    end
  end

  // Capture flops take the pins with no logic in front, not even a reset.
  always_ff @(posedge clk) begin
    xw_in_q <= xw_in;
    xe_in_q <= xe_in;
  end

  assign xw_out = xw_out_q;
  assign xe_out = xe_out_q;

  // ---------------------------------------------------------------------------
  // Link checks
  // ---------------------------------------------------------------------------

  logic west_expected;
  logic east_expected;
  logic west_good_q;
  logic east_good_q;
  logic west_replicate;
  logic east_replicate;

  assign west_expected = position_q >= 8'(WEST_FIRST) && position_q < 8'(DECISION);
  assign east_expected = position_q >= 8'(EAST_FIRST) && position_q < 8'(EAST_FIRST + H);

  always_ff @(posedge row_clk) begin
    if (!reset_n) begin
      west_good_q <= 1'b0;
      east_good_q <= 1'b0;
    end else if (row_start) begin
      west_good_q <= 1'b1;
      east_good_q <= 1'b1;
    end else begin
      west_good_q <= west_good_q & (xw_in_q[32] | ~west_expected);
      east_good_q <= east_good_q & (xe_in_q[32] | ~east_expected);
    end
  end

  assign link_decision = position_q == 8'(DECISION);

  assign west_replicate = row_west_end_q | ~west_good_q;
  assign east_replicate = row_east_end_q | ~east_good_q;

  always_ff @(posedge row_clk) begin
    if (!reset_n) begin
      link_error_west <= 1'b0;
      link_error_east <= 1'b0;
    end else begin
      link_error_west <= position_q == 8'(DECISION) && !row_west_end_q && !west_good_q;
      link_error_east <= position_q == 8'(DECISION) && !row_east_end_q && !east_good_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Halo words
  // ---------------------------------------------------------------------------

  // Column 0 is the first solved word after a gap, so the border clock
  // opens when a solved word follows an empty cycle.
  logic [31:0] west_border_q;
  logic        border_open_next;
  logic        border_open_q;
  logic        border_clk;

  assign border_open_next = solved_valid_early & ~solved_valid;

  always_ff @(posedge clk) begin
    border_open_q <= border_open_next;
  end

  clock_gate u_border_gate (
    .clk       (core_clk),
    .enable    (border_open_q),
    .scan_en   (scan_en),
    .gated_clk (border_clk)
  );

  always_ff @(posedge border_clk) begin
    if (row_start) begin
      west_border_q <= solved_word;
    end
  end

  // The halo registers change only at the row positions below, so their
  // clock opens for the edges that end those positions. The enable is taken
  // from the position one edge earlier, which a new row start can only move
  // to position 1, outside the list.
  logic halo_open_next;
  logic halo_open_q;
  logic halo_clk;

  assign halo_open_next = (position_q >= 8'(EAST_FIRST - 1) && position_q < 8'(EAST_FIRST + H - 1))
                        || (position_q >= 8'(LAST_COLUMN - 1) && position_q < 8'(DECISION))
                        || (position_q >= 8'(WEST_FIRST - 1) && position_q < 8'(DECISION));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      halo_open_q <= 1'b0;
    end else begin
      halo_open_q <= halo_open_next;
    end
  end

  clock_gate u_halo_gate (
    .clk       (core_clk),
    .enable    (halo_open_q),
    .scan_en   (scan_en),
    .gated_clk (halo_clk)
  );

  // West words are replaced by the own column 0 at the decision when the
  // side is an end or its link failed. East words are replaced by column 159
  // as it passes, which comes after the last expected east word.
  always_ff @(posedge halo_clk) begin
    for (int word = 0; word < H; word++) begin
      if (position_q == 8'(DECISION) && west_replicate) begin
        halo_west[32*word +: 32] <= west_border_q;
      end else if (position_q == 8'(WEST_FIRST + word)) begin
        halo_west[32*word +: 32] <= xw_in_q[31:0];
      end

      if (position_q == 8'(LAST_COLUMN) && east_replicate) begin
        halo_east[32*word +: 32] <= solved_word;
      end else if (position_q == 8'(EAST_FIRST + word)) begin
        halo_east[32*word +: 32] <= xe_in_q[31:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Root gate terms
  // ---------------------------------------------------------------------------
  assign core_wake       = row_open_next | border_open_next | halo_open_next;
  assign core_gates_open = row_open_q | ~reset_n | border_open_q | halo_open_q;

endmodule
