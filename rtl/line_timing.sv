// -----------------------------------------------------------------------------
// line_timing.sv : line acceptance, period check and row scheduling
// -----------------------------------------------------------------------------

module line_timing
  import ventoux_pkg::*;
(
  input  logic       clk,
  input  logic       core_clk,
  input  logic       reset_n,
  input  logic       scan_en,

  // line mark at the pins, and registered
  input  logic       line_pin,
  input  logic       line_start,
  input  logic       frame_start,
  input  logic       new_enable,
  input  logic [9:0] frame_rows,

  // accepted line
  output logic       line_accept,
  output logic       frame_accept,
  output logic       frame_receiving,
  output logic       tail_pending,
  output logic       write_start,
  output logic [2:0] write_slot,
  output logic [1:0] write_class_slot,

  // output row start
  output logic       read_start,
  output logic [2:0] read_slot,
  output logic [1:0] read_class_slot,
  output logic [1:0] read_offset,
  output logic [2:0] read_depth,
  output logic       read_frame_first,

  // sticky error events
  output logic       short_line,
  output logic       period_change,
  output logic       frame_overrun,

  // root gate terms
  output logic       core_wake,
  output logic       core_gates_open
);

  localparam int GAP_WIDTH = 12;
  localparam int GAP_MAX   = (1 << GAP_WIDTH) - 1;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  logic [GAP_WIDTH-1:0] gap_q;
  logic                 have_previous_q;
  logic [GAP_WIDTH-1:0] period_q;
  logic                 period_known_q;

  logic                 receiving_q;
  logic                 complete_q;
  logic [9:0]           row_q;

  logic [1:0]           tail_pending_q;
  logic [GAP_WIDTH-1:0] tail_timer_q;
  logic [2:0]           tail_slot_q;
  logic [1:0]           tail_class_slot_q;

  logic [2:0]           slot_q;
  logic [1:0]           class_slot_q;

  // ---------------------------------------------------------------------------
  // Decisions in the cycle of a line mark
  // ---------------------------------------------------------------------------
  logic       too_short;
  logic       frame_checked;
  logic       line_checked;
  logic       frame_short;
  logic       frame_late;
  logic       line_short;
  logic       row_accept;
  logic       period_differs;
  logic       period_update;
  logic       last_row;
  logic [9:0] last_row_index_q;
  logic       in_frame_output;
  logic       tail_fire;
  logic       cancel;

  assign too_short     = have_previous_q && (gap_q < GAP_WIDTH'(MIN_LINE));
  assign frame_checked = line_start && frame_start && new_enable;
  assign line_checked  = line_start && !frame_start && receiving_q;

  assign frame_short  = frame_checked && too_short;
  assign frame_accept = frame_checked && !too_short;
  assign frame_late   = receiving_q || (complete_q && (gap_q < period_q));

  assign line_short = line_checked && too_short;
  assign row_accept = line_checked && !too_short;

  assign period_differs = period_known_q && (gap_q != period_q);
  assign period_update  = !period_known_q || period_differs;
  assign last_row       = (row_q == last_row_index_q);

  assign in_frame_output = row_accept && (row_q >= 10'd2);

  // A virtual row that starts in the same edge as a cancelling event has
  // started, so it still completes.
  assign tail_fire = (tail_pending_q != 2'b00) && (tail_timer_q == '0) && !in_frame_output;
  assign cancel    = frame_short || line_short || (frame_accept && frame_late) ||
                     (row_accept && period_differs);

  assign line_accept     = frame_accept || row_accept;
  assign frame_receiving = receiving_q;
  assign tail_pending    = tail_pending_q != 2'b00;

  // ---------------------------------------------------------------------------
  // Schedule clock
  // ---------------------------------------------------------------------------
  // Apart from the gap count, the state changes only in the edge after a
  // line mark, while tail rows are pending, and in reset. The registered
  // starts fall back in the edge after a mark or a tail row, which the same
  // terms cover.
  logic schedule_open_next;
  logic schedule_open_q;
  logic schedule_clk;

  assign schedule_open_next = line_pin | line_start | (tail_pending_q != 2'b00);

  always_ff @(posedge clk) begin
    schedule_open_q <= schedule_open_next;
  end

  clock_gate u_schedule_gate (
    .clk       (core_clk),
    .enable    (schedule_open_q | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (schedule_clk)
  );

  // ---------------------------------------------------------------------------
  // Line period
  // ---------------------------------------------------------------------------
  // The gap is read only once a line has been accepted, so it counts from
  // then on, up to its limit.
  logic gap_open_next;
  logic gap_open_q;
  logic gap_clk;

  assign gap_open_next = line_pin | line_start | (have_previous_q && gap_q != GAP_WIDTH'(GAP_MAX));

  always_ff @(posedge clk) begin
    gap_open_q <= gap_open_next;
  end

  clock_gate u_gap_gate (
    .clk       (core_clk),
    .enable    (gap_open_q | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (gap_clk)
  );

  always_ff @(posedge gap_clk) begin
    if (!reset_n) begin
      gap_q           <= '0;
      have_previous_q <= 1'b0;
    end else if (line_accept) begin
      gap_q           <= GAP_WIDTH'(1);
      have_previous_q <= 1'b1;
    end else if (gap_q != GAP_WIDTH'(GAP_MAX)) begin
      gap_q <= gap_q + GAP_WIDTH'(1);
    end
  end

  always_ff @(posedge schedule_clk) begin
    if (!reset_n) begin
      period_q       <= '0;
      period_known_q <= 1'b0;
    end else if (row_accept && period_update) begin
      period_q       <= gap_q;
      period_known_q <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame and row counting
  // ---------------------------------------------------------------------------
  // The frame's copy of FRAME_ROWS settles long before its row 1 arrives.
  always_ff @(posedge schedule_clk) begin
    if (frame_rows < 10'(MIN_ROWS)) begin
      last_row_index_q <= 10'(MIN_ROWS - 1);
    end else begin
      last_row_index_q <= frame_rows - 10'd1;
    end
  end

  always_ff @(posedge schedule_clk) begin
    if (!reset_n) begin
      receiving_q <= 1'b0;
      complete_q  <= 1'b0;
      row_q       <= '0;
    end else begin
      if (frame_accept) begin
        receiving_q <= 1'b1;
        complete_q  <= 1'b0;
        row_q       <= 10'd1;
      end else if (line_start && frame_start) begin
        receiving_q <= 1'b0;
        complete_q  <= 1'b0;
      end else if (line_short) begin
        receiving_q <= 1'b0;
      end else if (row_accept) begin
        row_q <= row_q + 10'd1;
        if (last_row) begin
          receiving_q <= 1'b0;
          complete_q  <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Line-buffer slots
  // ---------------------------------------------------------------------------
  always_ff @(posedge schedule_clk) begin
    if (!reset_n) begin
      slot_q       <= '0;
      class_slot_q <= '0;
    end else if (line_accept) begin
      slot_q       <= (slot_q == 3'(BANKS - 1)) ? 3'd0 : slot_q + 3'd1;
      class_slot_q <= (class_slot_q == 2'd2) ? 2'd0 : class_slot_q + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Tail rows
  // ---------------------------------------------------------------------------
  // The timer loads come from registers alone, so the line marks only select.
  logic [GAP_WIDTH-1:0] first_tail_wait;
  logic [GAP_WIDTH-1:0] next_tail_wait;

  assign first_tail_wait = (period_update ? gap_q : period_q) - GAP_WIDTH'(1);
  assign next_tail_wait  = period_q - GAP_WIDTH'(1);

  always_ff @(posedge schedule_clk) begin
    if (!reset_n) begin
      tail_pending_q <= 2'b00;
    end else if (row_accept && last_row) begin
      tail_pending_q <= 2'b11;
    end else if (cancel) begin
      tail_pending_q <= 2'b00;
    end else if (tail_fire) begin
      tail_pending_q <= {tail_pending_q[1] & tail_pending_q[0], 1'b0};
    end
  end

  always_ff @(posedge schedule_clk) begin
    if (!reset_n) begin
      tail_timer_q      <= '0;
      tail_slot_q       <= '0;
      tail_class_slot_q <= '0;
    end else if (row_accept && last_row) begin
      tail_timer_q      <= first_tail_wait;
      tail_slot_q       <= slot_q;
      tail_class_slot_q <= class_slot_q;
    end else if (tail_fire) begin
      tail_timer_q <= next_tail_wait;
    end else if (tail_pending_q != 2'b00) begin
      tail_timer_q <= tail_timer_q - GAP_WIDTH'(1);
    end
  end

  // ---------------------------------------------------------------------------
  // Registered starts
  // ---------------------------------------------------------------------------
  always_ff @(posedge schedule_clk) begin
    if (!reset_n) begin
      write_start      <= 1'b0;
      write_slot       <= '0;
      write_class_slot <= '0;
      read_start       <= 1'b0;
      read_slot        <= '0;
      read_class_slot  <= '0;
      read_offset      <= '0;
      read_depth       <= '0;
      read_frame_first <= 1'b0;
    end else begin
      write_start <= line_accept;
      if (line_accept) begin
        write_slot       <= slot_q;
        write_class_slot <= class_slot_q;
      end

      read_start <= in_frame_output || tail_fire;
      if (in_frame_output) begin
        read_slot        <= slot_q;
        read_class_slot  <= class_slot_q;
        read_offset      <= 2'd2;
        read_depth       <= (row_q >= 10'd4) ? 3'd4 : 3'(row_q);
        read_frame_first <= (row_q == 10'd2);
      end else if (tail_fire) begin
        read_slot        <= tail_slot_q;
        read_class_slot  <= tail_class_slot_q;
        read_offset      <= tail_pending_q[0] ? 2'd1 : 2'd0;
        read_depth       <= 3'd4;
        read_frame_first <= 1'b0;
      end
    end
  end

  // An in-frame row and a tail row never start together while L stays legal.
  // The check starts once a reset has reached the unit.
  // synthesis translate_off
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) reset_seen <= 1'b1;
  end

  always @(posedge clk) begin
    if (reset_seen && reset_n) begin
      assert (!(in_frame_output && (tail_pending_q != 2'b00) && (tail_timer_q == '0)))
        else $error("line_timing: in-frame row and tail row start in one cycle");
    end
  end
  // synthesis translate_on

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------
  assign short_line    = frame_short || line_short;
  assign period_change = row_accept && period_differs;
  assign frame_overrun = frame_accept && frame_late;

  // ---------------------------------------------------------------------------
  // Root gate terms
  // ---------------------------------------------------------------------------
  assign core_wake       = schedule_open_next | gap_open_next;
  assign core_gates_open = schedule_open_q | gap_open_q | ~reset_n;

endmodule
