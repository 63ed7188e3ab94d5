// -----------------------------------------------------------------------------
// pixel_input.sv : pixel port, frame count and front configuration
// -----------------------------------------------------------------------------

module pixel_input
  import ventoux_pkg::*;
(
  input  logic        clk,
  input  logic        core_clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // pixel port
  input  logic [95:0] pix_data,
  input  logic        pix_valid,
  input  logic        pix_sof,
  input  logic        pix_sol,

  // register sets from the AXI domain
  input  config_t     staged_cfg,
  input  config_t     active_cfg,
  input  logic        apply_armed,
  input  logic [15:0] apply_frame,

  // link errors from the exchange
  input  logic        link_error_west,
  input  logic        link_error_east,
  input  logic        link_decision,

  // front end
  output logic        front_valid,
  output logic [95:0] front_taps,
  output config_t     front_cfg,

  // events to the AXI domain
  output logic        apply_pulse,
  output logic        apply_pulse_early,
  output logic [4:0]  event_pulse,
  output logic [15:0] frame_count,

  // line buffer schedule
  output logic        write_start,
  output logic [2:0]  write_slot,
  output logic [1:0]  write_class_slot,
  output logic        read_start,
  output logic [2:0]  read_slot,
  output logic [1:0]  read_class_slot,
  output logic [1:0]  read_offset,
  output logic [2:0]  read_depth,
  output logic        read_frame_first,

  // memory self-test
  input  logic        test_busy,
  output logic        frame_mark,
  output logic        frame_active,

  // root gate terms
  output logic        core_wake,
  output logic        core_gates_open,
  output logic        tap_needed
);

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------
  // The pins feed registers only. Every decision on a line mark is taken in
  // the cycle after, while its column 0 is in the input register.
  logic line_pin;
  logic frame_pin;
  logic line_start_q;
  logic frame_start_q;

  assign line_pin  = pix_sol && pix_valid;
  assign frame_pin = line_pin && pix_sof;

  // The column run changes only while a line can be accepted or runs, that
  // is while a frame is being received or the active or staged set is
  // enabled, and in reset. The front-end copy stays enabled after the last
  // enabled frame, so it would hold the gate and the root open for good.
  // The staged enable counts whether or not ARM is set, because ARM can
  // rise one cycle before a frame mark that loads the staged set, and a
  // staged write always comes at least four cycles before ARM.
  logic column_open_next;
  logic column_open_q;
  logic column_clk;
  logic run_q;
  logic may_accept;
  logic frame_receiving;

  assign may_accept       = frame_receiving | active_cfg.enable | staged_cfg.enable;
  assign column_open_next = may_accept | run_q;

  always_ff @(posedge clk) begin
    column_open_q <= column_open_next;
  end

  clock_gate u_column_gate (
    .clk       (core_clk),
    .enable    (column_open_q | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (column_clk)
  );

  // The tap gate takes pix_valid straight from the pin, the one gate enable
  // that is not registered, so column 0 loads in its own edge. Columns 1 to
  // 159 load whatever pix_valid is, which line_start_q and run_q cover.
  logic tap_enable;
  logic tap_clk;

  assign tap_enable = pix_valid | line_start_q | run_q;

  clock_gate u_tap_gate (
    .clk       (core_clk),
    .enable    (tap_enable),
    .scan_en   (scan_en),
    .gated_clk (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    front_taps <= pix_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_start_q  <= 1'b0;
      frame_start_q <= 1'b0;
    end else begin
      line_start_q  <= line_pin;
      frame_start_q <= frame_pin;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame clock
  // ---------------------------------------------------------------------------
  // The frame count and the front-end copy change only in the edge after a
  // frame mark, and in reset, so their clock opens with a copy of
  // frame_start_q kept beside the gate.
  logic frame_open_q;
  logic frame_clk;

  always_ff @(posedge clk) begin
    frame_open_q <= frame_pin;
  end

  clock_gate u_frame_gate (
    .clk       (core_clk),
    .enable    (frame_open_q | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (frame_clk)
  );

  // ---------------------------------------------------------------------------
  // Frame count
  // ---------------------------------------------------------------------------
  // A frame mark is counted one edge after its input cycle, so the number of
  // a frame is the count at its mark, plus one while an earlier mark is
  // still being counted.
  logic        apply_match_q;
  logic [15:0] frame_number;

  always_ff @(posedge frame_clk) begin
    if (!reset_n) begin
      frame_count <= 16'd0;
    end else if (frame_start_q) begin
      frame_count <= frame_count + 16'd1;
    end
  end

  assign frame_number = frame_start_q ? frame_count + 16'd1 : frame_count;

  // ARM and FRAME are compared as registered before the edge of the mark.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      apply_match_q <= 1'b0;
    end else begin
      apply_match_q <= apply_armed && (apply_frame == frame_number);
    end
  end

  // ---------------------------------------------------------------------------
  // Line timing
  // ---------------------------------------------------------------------------
  config_t next_cfg;
  logic    line_accept;
  logic    frame_accept;
  logic    short_line;
  logic    period_change;
  logic    frame_overrun;
  logic    tail_pending;
  logic    timing_wake;
  logic    timing_gates_open;

  assign next_cfg = apply_match_q ? staged_cfg : active_cfg;

  line_timing u_line_timing (
    .clk              (clk),
    .core_clk         (core_clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .line_pin         (line_pin),
    .line_start       (line_start_q),
    .frame_start      (frame_start_q),
    .new_enable       (next_cfg.enable & ~test_busy),
    .frame_rows       (front_cfg.frame_rows),
    .line_accept      (line_accept),
    .frame_accept     (frame_accept),
    .frame_receiving  (frame_receiving),
    .tail_pending     (tail_pending),
    .write_start      (write_start),
    .write_slot       (write_slot),
    .write_class_slot (write_class_slot),
    .read_start       (read_start),
    .read_slot        (read_slot),
    .read_class_slot  (read_class_slot),
    .read_offset      (read_offset),
    .read_depth       (read_depth),
    .read_frame_first (read_frame_first),
    .short_line       (short_line),
    .period_change    (period_change),
    .frame_overrun    (frame_overrun),
    .core_wake        (timing_wake),
    .core_gates_open  (timing_gates_open)
  );

  // ---------------------------------------------------------------------------
  // Front-end configuration copy
  // ---------------------------------------------------------------------------
  // Only an accepted frame loads the copy, so a line still in the front end
  // never sees the set of an ignored or disabled frame.
  always_ff @(posedge frame_clk) begin
    if (!reset_n) begin
      front_cfg <= CONFIG_RESET;
    end else if (frame_accept) begin
      front_cfg <= next_cfg;
    end
  end

  // ---------------------------------------------------------------------------
  // Column run of an accepted line
  // ---------------------------------------------------------------------------
  logic [7:0] column_q;

  always_ff @(posedge column_clk) begin
    if (!reset_n) begin
      run_q    <= 1'b0;
      column_q <= '0;
    end else if (line_accept) begin
      run_q    <= 1'b1;
      column_q <= 8'd1;
    end else if (run_q) begin
      run_q    <= (column_q != 8'(COLUMNS - 1));
      column_q <= column_q + 8'd1;
    end
  end

  assign front_valid = line_accept || run_q;

  // ---------------------------------------------------------------------------
  // Event pulses
  // ---------------------------------------------------------------------------
  // Every event is held for two pixel cycles, so exactly one AXI edge samples it.
  logic [5:0] event_now;
  logic [5:0] event_first_q;
  logic [5:0] event_held_q;

  assign event_now = {frame_start_q && apply_match_q,
                      frame_overrun, link_error_east, link_error_west,
                      period_change, short_line};

  // Events come from a line mark or from a link decision of the exchange,
  // and a pulse lasts two more edges.
  logic event_open_next;
  logic event_open_q;
  logic event_clk;

  assign event_open_next = line_pin | line_start_q | link_decision | link_error_west | link_error_east
                         | (|event_first_q) | (|event_held_q);

  always_ff @(posedge clk) begin
    event_open_q <= event_open_next;
  end

  clock_gate u_event_gate (
    .clk       (core_clk),
    .enable    (event_open_q | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (event_clk)
  );

  always_ff @(posedge event_clk) begin
    if (!reset_n) begin
      event_first_q <= '0;
      event_held_q  <= '0;
    end else begin
      event_first_q <= event_now;
      event_held_q  <= event_now | event_first_q;
    end
  end

  assign apply_pulse       = event_held_q[5];
  assign apply_pulse_early = event_now[5] | event_first_q[5];
  assign event_pulse = event_held_q[4:0];

  // ---------------------------------------------------------------------------
  // Self-test terms
  // ---------------------------------------------------------------------------
  // A frame mark during the self-test is taken as the mark of a disabled
  // frame.
  assign frame_mark   = frame_pin;
  assign frame_active = frame_start_q | frame_receiving | tail_pending;

  // ---------------------------------------------------------------------------
  // Root gate terms
  // ---------------------------------------------------------------------------
  // A line mark at the pins, registered or running sets front_valid and the
  // tap hold one edge later.
  assign core_wake = column_open_next | frame_pin | event_open_next | timing_wake
                   | line_pin | line_start_q | run_q;

  assign core_gates_open = column_open_q | frame_open_q | event_open_q | timing_gates_open
                         | ~reset_n;

  // The tap loads that an accepted line can use: column 0 while the column
  // run may start, and the held columns.
  assign tap_needed = (pix_valid & column_open_q) | line_start_q | run_q;

endmodule
