// -----------------------------------------------------------------------------
// line_buffer.sv : five-row line buffer and window stream
// -----------------------------------------------------------------------------

module line_buffer
  import ventoux_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_clk,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic                 test_mode,

  // solved words of the own row
  input  logic                 solved_valid,
  input  logic                 solved_valid_early,
  input  logic [31:0]          solved_word,
  input  logic [1:0]           solved_class,
  output logic [7:0]           solved_col,

  // halo words from the exchange
  input  logic [H*32-1:0]      halo_west,
  input  logic [H*32-1:0]      halo_east,

  // schedule from the line timing
  input  logic                 write_start,
  input  logic [2:0]           write_slot,
  input  logic [1:0]           write_class_slot,
  input  logic                 read_start,
  input  logic [2:0]           read_slot,
  input  logic [1:0]           read_class_slot,
  input  logic [1:0]           read_offset,
  input  logic [2:0]           read_depth,
  input  logic                 read_frame_first,

  // fill-section configuration copy
  input  logic [7:0]           front_conf_floor,
  output logic [7:0]           fill_conf_floor,

  // window stream
  output logic                 win_valid,
  output logic                 win_valid_early,
  output logic [ROWS*32-1:0]   win_words,
  output logic [7:0]           win_centre_conf,
  output logic [1:0]           win_class,
  output logic                 win_first,
  output logic                 win_frame_first,

  // memory self-test
  input  logic                 test_wake,
  input  logic                 test_busy,
  input  logic                 test_address_load,
  input  logic                 test_address_step,
  input  logic                 test_address_down,
  input  logic                 test_read,
  input  logic                 test_write,
  input  logic [1:0]           test_pattern,
  input  logic                 test_capture,
  output logic [7:0]           test_address,
  output logic [7:0]           test_compare_address,
  output logic                 test_read_pending,
  output logic [BANKS*32-1:0]  test_words,

  // root gate terms
  output logic                 core_wake,
  output logic                 core_gates_open
);

  localparam int READ_DELAY  = FRONT_LATENCY + 162 + BURST_SHIFT;
  localparam int TIMER_WIDTH = $clog2(READ_DELAY + 1);
  localparam int HALO_WORDS  = 2 * H;
  localparam int HALO_FIRST  = SINGLE_PORT ? 1 : 4;
  localparam int HALO_LAST   = HALO_FIRST + HALO_WORDS - 1;
  localparam int PORT_BANKS  = SINGLE_PORT ? 0 : BANKS;
  localparam int SHARED_BANKS = SINGLE_PORT ? BANKS : 0;

  // ---------------------------------------------------------------------------
  // Control clock
  // ---------------------------------------------------------------------------
  // The column, halo, timer, burst and window registers change only while
  // solved words, halo words, row starts or reads are under way, and in
  // reset. Each term below is one edge ahead of the changes it covers.
  logic [1:0] timer_busy_q;
  logic       read_enable_q;
  logic       read1_q;
  logic       read2_q;
  logic [3:0] halo_phase_q;
  logic       start_q;
  logic       control_work_next;
  logic       control_open_next;
  logic       control_open_q;
  logic       control_clk;

  // The self-test's term stays out of core_wake, which tells the self-test
  // whether the pipeline is idle.
  assign control_work_next = read_start | start_q | (|timer_busy_q) | read_enable_q | read1_q | read2_q
                           | solved_valid_early | solved_valid | (halo_phase_q != '0);
  assign control_open_next = control_work_next | test_wake;

  always_ff @(posedge clk) begin
    control_open_q <= control_open_next;
  end

  clock_gate u_control_gate (
    .clk       (core_clk),
    .enable    (control_open_q | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  // ---------------------------------------------------------------------------
  // Solved column
  // ---------------------------------------------------------------------------
  logic [7:0] column_q;

  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      column_q <= '0;
    end else begin
      column_q <= solved_valid ? column_q + 8'd1 : 8'd0;
    end
  end

  assign solved_col = column_q;

  // ---------------------------------------------------------------------------
  // Write slot
  // ---------------------------------------------------------------------------
  // The slot of a line is taken at its start and moves to the write side with
  // its first solved word, because the halo words of the previous line are
  // still being written when the next line starts.
  logic [2:0] pending_slot_q;
  logic [1:0] pending_class_slot_q;
  logic [2:0] active_slot_q;
  logic [1:0] active_class_slot_q;
  logic       first_word;
  logic [2:0] own_slot;
  logic [1:0] own_class_slot;

  assign first_word     = solved_valid && (column_q == 8'd0);
  assign own_slot       = first_word ? pending_slot_q : active_slot_q;
  assign own_class_slot = first_word ? pending_class_slot_q : active_class_slot_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_slot_q       <= '0;
      pending_class_slot_q <= '0;
      active_slot_q        <= '0;
      active_class_slot_q  <= '0;
    end else begin
      if (write_start) begin
        pending_slot_q       <= write_slot;
        pending_class_slot_q <= write_class_slot;
      end
      if (first_word) begin
        active_slot_q       <= pending_slot_q;
        active_class_slot_q <= pending_class_slot_q;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Halo phase
  // ---------------------------------------------------------------------------
  // Halo word k goes to the write register at edge t0+F+164+k, west words
  // first, once the exchange has settled the west halo at edge t0+F+163.
  // Each west word reaches its SRAM one cycle before the burst reads it.
  // With one port a bank, the east words go first, from edge t0+F+161 once
  // the east halo has settled, and every halo word is written before the
  // burst, which starts two edges later.
  logic       halo_write;
  logic [3:0] halo_index;

  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      halo_phase_q <= '0;
    end else if (solved_valid && (column_q == 8'(COLUMNS - 1))) begin
      halo_phase_q <= 4'd1;
    end else if (halo_phase_q == 4'(HALO_LAST)) begin
      halo_phase_q <= '0;
    end else if (halo_phase_q != '0) begin
      halo_phase_q <= halo_phase_q + 4'd1;
    end
  end

  assign halo_write = (halo_phase_q >= 4'(HALO_FIRST)) && (halo_phase_q <= 4'(HALO_LAST));
  assign halo_index = halo_phase_q - 4'(HALO_FIRST);

  logic [31:0] halo_word;
  logic [7:0]  halo_address;

  always_comb begin
    halo_word    = '0;
    halo_address = '0;
    for (int k = 0; k < HALO_WORDS; k++) begin
      if (halo_index == 4'(k)) begin
        if (SINGLE_PORT && k < H) begin
          halo_word    = halo_east[k*32 +: 32];
          halo_address = 8'(COLUMNS + H + k);
        end else if (SINGLE_PORT) begin
          halo_word    = halo_west[(k-H)*32 +: 32];
          halo_address = 8'(k - H);
        end else if (k < H) begin
          halo_word    = halo_west[k*32 +: 32];
          halo_address = 8'(k);
        end else begin
          halo_word    = halo_east[(k-H)*32 +: 32];
          halo_address = 8'(COLUMNS + k);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write registers
  // ---------------------------------------------------------------------------
  // Address and data are common to the five SRAMs, the enables are not.
  logic [BANKS-1:0] write_enable_q;
  logic [7:0]      write_address_q;
  logic [31:0]     write_data_q;
  logic [7:0]      read_address_q;

  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      write_enable_q <= '0;
    end else if (solved_valid) begin
      write_enable_q <= BANKS'(1) << own_slot;
    end else if (halo_write) begin
      write_enable_q <= BANKS'(1) << active_slot_q;
    end else begin
      write_enable_q <= {BANKS{test_write}};
    end
  end

  // Address and data change only for a solved word or a halo word, both
  // known one edge ahead.
  logic write_work_next;
  logic write_open_q;
  logic write_clk;

  // The first single-port halo word is loaded in the edge after the last
  // solved word, which no phase leads.
  if (SINGLE_PORT) begin : gen_write_work
    assign write_work_next = solved_valid_early | (solved_valid && column_q == 8'(COLUMNS - 1))
                           | (halo_phase_q != '0 && halo_phase_q < 4'(HALO_LAST));
  end else begin : gen_write_work
    assign write_work_next = solved_valid_early | (halo_phase_q >= 4'd3 && halo_phase_q < 4'(HALO_LAST));
  end

  always_ff @(posedge clk) begin
    write_open_q <= write_work_next | test_wake;
  end

  clock_gate u_write_gate (
    .clk       (core_clk),
    .enable    (write_open_q),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (solved_valid) begin
      write_address_q <= 8'(H) + column_q;
      write_data_q    <= solved_word;
    end else if (halo_write) begin
      write_address_q <= halo_address;
      write_data_q    <= halo_word;
    end else if (test_busy) begin
      write_address_q <= read_address_q;
      write_data_q    <= {16{test_pattern}};
    end
  end

  // ---------------------------------------------------------------------------
  // Row start
  // ---------------------------------------------------------------------------
  // The line timing sits in the north band, about 1 mm away, so its row
  // start is registered here before any logic. The timers count one cycle
  // less to keep the burst in its cycle.
  logic [2:0] start_slot_q;
  logic [1:0] start_class_slot_q;
  logic [1:0] start_offset_q;
  logic [2:0] start_depth_q;
  logic       start_frame_first_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= read_start;
    end
  end

  always_ff @(posedge clk) begin
    start_slot_q        <= read_slot;
    start_class_slot_q  <= read_class_slot;
    start_offset_q      <= read_offset;
    start_depth_q       <= read_depth;
    start_frame_first_q <= read_frame_first;
  end

  // ---------------------------------------------------------------------------
  // Window row selection
  // ---------------------------------------------------------------------------
  // Window row p holds row r-2+p, clamped into the frame. Its distance from
  // the newest written row is offset+2-p, limited to the rows written.
  logic [BANKS-1:0] start_newest;
  logic [BANKS-1:0] start_select [ROWS];
  logic [BANKS-1:0] start_banks;
  logic [1:0]      start_class_slot;

  assign start_newest = BANKS'(1) << start_slot_q;

  always_comb begin
    start_banks = '0;
    for (int p = 0; p < ROWS; p++) begin
      logic [2:0] distance;
      distance = 3'(start_offset_q) + 3'(2) - 3'(p);
      if (int'(start_offset_q) + 2 < p) begin
        distance = 3'd0;
      end else if (distance > start_depth_q) begin
        distance = start_depth_q;
      end
      case (distance)
        3'd1:    start_select[p] = {start_newest[0],   start_newest[BANKS-1:1]};
        3'd2:    start_select[p] = {start_newest[1:0], start_newest[BANKS-1:2]};
        3'd3:    start_select[p] = {start_newest[2:0], start_newest[BANKS-1:3]};
        3'd4:    start_select[p] = {start_newest[3:0], start_newest[BANKS-1:4]};
        default: start_select[p] = start_newest;
      endcase
      start_banks = start_banks | start_select[p];
    end
    case ({start_class_slot_q, start_offset_q})
      4'b00_01, 4'b01_10: start_class_slot = 2'd2;
      4'b01_01, 4'b10_10: start_class_slot = 2'd0;
      4'b10_01, 4'b00_10: start_class_slot = 2'd1;
      default:            start_class_slot = start_class_slot_q;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Read timers
  // ---------------------------------------------------------------------------
  // A row start arrives two cycles after its line mark and the burst of the
  // row starts F+165 cycles after the mark, later than the next row may
  // start, so two timers take the rows in turn. The row registers run on a
  // clock that opens with the registered start.
  typedef struct packed {
    logic [ROWS*BANKS-1:0] select;
    logic [BANKS-1:0]      banks;
    logic [1:0]           class_slot;
    logic                 frame_first;
  } row_t;

  row_t                   timer_row_q [2];
  logic [TIMER_WIDTH-1:0] timer_q     [2];
  logic                   timer_next_q;
  logic [1:0]             timer_fire;
  logic                   burst_fire;
  row_t                   burst_row;

  logic timer_row_clk;

  clock_gate u_timer_row_gate (
    .clk       (core_clk),
    .enable    (start_q),
    .scan_en   (scan_en),
    .gated_clk (timer_row_clk)
  );

  for (genvar t = 0; t < 2; t++) begin : gen_timer
    assign timer_fire[t] = timer_busy_q[t] && (timer_q[t] == '0);

    always_ff @(posedge control_clk) begin
      if (!reset_n) begin
        timer_busy_q[t] <= 1'b0;
        timer_q[t]      <= '0;
      end else if (start_q && (timer_next_q == 1'(t))) begin
        timer_busy_q[t] <= 1'b1;
        timer_q[t]      <= TIMER_WIDTH'(READ_DELAY - 1);
      end else if (timer_fire[t]) begin
        timer_busy_q[t] <= 1'b0;
      end else if (timer_busy_q[t]) begin
        timer_q[t] <= timer_q[t] - TIMER_WIDTH'(1);
      end
    end

    always_ff @(posedge timer_row_clk) begin
      if (start_q && (timer_next_q == 1'(t))) begin
        timer_row_q[t] <= '{select:      {start_select[4], start_select[3], start_select[2],
                                          start_select[1], start_select[0]},
                            banks:       start_banks,
                            class_slot:  start_class_slot,
                            frame_first: start_frame_first_q};
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      timer_next_q <= 1'b0;
    end else if (start_q) begin
      timer_next_q <= ~timer_next_q;
    end
  end

  assign burst_fire = |timer_fire;
  assign burst_row  = timer_fire[1] ? timer_row_q[1] : timer_row_q[0];

  // ---------------------------------------------------------------------------
  // Read burst
  // ---------------------------------------------------------------------------
  logic [ROWS*BANKS-1:0] select_q;
  logic [BANKS-1:0]      read_bank_q;
  logic [1:0]           burst_class_slot_q;
  logic                 burst_frame_first_q;
  logic [7:0]           read_address_next;

  // A timer fires one edge after it reads 1.
  logic burst_open_next;
  logic burst_open_q;
  logic burst_clk;

  assign burst_open_next = (timer_busy_q[0] && timer_q[0] == TIMER_WIDTH'(1))
                        || (timer_busy_q[1] && timer_q[1] == TIMER_WIDTH'(1));

  always_ff @(posedge clk) begin
    burst_open_q <= burst_open_next;
  end

  clock_gate u_burst_gate (
    .clk       (core_clk),
    .enable    (burst_open_q),
    .scan_en   (scan_en),
    .gated_clk (burst_clk)
  );

  always_ff @(posedge burst_clk) begin
    if (burst_fire) begin
      select_q            <= burst_row.select;
      burst_class_slot_q  <= burst_row.class_slot;
      burst_frame_first_q <= burst_row.frame_first;
    end
  end

  // The self-test counts its addresses in the read address register, down
  // as well as up.
  assign read_address_next = read_address_q + {{7{test_address_down}}, 1'b1};

  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      read_enable_q  <= 1'b0;
      read_bank_q    <= '0;
      read_address_q <= '0;
    end else if (burst_fire) begin
      read_enable_q  <= 1'b1;
      read_bank_q    <= burst_row.banks;
      read_address_q <= '0;
    end else if (read_enable_q) begin
      read_enable_q  <= (read_address_q != 8'(WORDS - 1));
      read_bank_q    <= (read_address_q != 8'(WORDS - 1)) ? read_bank_q : '0;
      read_address_q <= read_address_next;
    end else begin
      read_bank_q <= {BANKS{test_read}};
      if (test_address_load) begin
        read_address_q <= {8{~test_address_down}};
      end else if (test_address_step) begin
        read_address_q <= read_address_next;
      end
    end
  end

  assign test_address         = read_address_q;
  assign test_compare_address = write_address_q;
  assign test_read_pending    = read_bank_q[0];

  // ---------------------------------------------------------------------------
  // SRAMs
  // ---------------------------------------------------------------------------
  logic [31:0] read_data [BANKS];

  for (genvar bank = 0; bank < PORT_BANKS; bank++) begin : gen_bank
    sram_2p_256x32 u_sram (
      .clk           (clk),
      .reset_n       (reset_n),
      .test_mode     (test_mode),
      .write_enable  (write_enable_q[bank]),
      .write_address (write_address_q),
      .write_data    (write_data_q),
      .read_enable   (read_bank_q[bank]),
      .read_address  (read_address_q),
      .read_data     (read_data[bank])
    );
  end

  // One port a bank: a write takes the address register of its own.
  for (genvar bank = 0; bank < SHARED_BANKS; bank++) begin : gen_sp_bank
    sram_1p_256x32 u_sram (
      .clk           (clk),
      .reset_n       (reset_n),
      .test_mode     (test_mode),
      .write_enable  (write_enable_q[bank]),
      .write_address (write_address_q),
      .write_data    (write_data_q),
      .read_enable   (read_bank_q[bank]),
      .read_address  (read_address_q),
      .read_data     (read_data[bank])
    );
  end

  // ---------------------------------------------------------------------------
  // Row order check
  // ---------------------------------------------------------------------------
  // Each write stamps its word with the row that the bank holds, a new row
  // starting at own column 0, and a burst must read in each bank the words
  // of the row that the bank held when the burst started. This covers halo
  // words written too late and own words overwritten too early. The check
  // starts once a reset has reached the unit.
  // synthesis translate_off
  bit reset_seen = 1'b0;
  int rows_started = 0;
  int bank_row  [BANKS];
  int read_row  [BANKS];
  int word_row  [BANKS][WORDS];

  always @(posedge clk) begin
    if (!reset_n) reset_seen <= 1'b1;

    for (int bank = 0; bank < BANKS; bank++) begin
      if (reset_seen && reset_n && read_enable_q && read_bank_q[bank] && !test_mode
          && int'(read_address_q) < WORDS) begin
        assert (word_row[bank][read_address_q] == read_row[bank])
          else $error("line_buffer: burst reads address %0d of bank %0d before its row's word is written",
                      read_address_q, bank);
      end
    end

    if (burst_fire) begin
      read_row = bank_row;
    end

    for (int bank = 0; bank < BANKS; bank++) begin
      if (write_enable_q[bank] && !test_mode && int'(write_address_q) < WORDS) begin
        if (write_address_q == 8'(H)) begin
          rows_started++;
          bank_row[bank] = rows_started;
        end
        word_row[bank][write_address_q] = bank_row[bank];
      end
    end
  end
  // synthesis translate_on

  // ---------------------------------------------------------------------------
  // Address flags down the read pipeline
  // ---------------------------------------------------------------------------
  logic [2:0] flags;
  logic [2:0] flags1_q;
  logic [2:0] flags2_q;

  assign flags = {read_address_q == 8'(2 * H),
                  (read_address_q >= 8'(H)) && (read_address_q < 8'(H + COLUMNS)),
                  read_address_q == 8'd0};

  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      read1_q <= 1'b0;
      read2_q <= 1'b0;
    end else begin
      read1_q <= read_enable_q;
      read2_q <= read1_q;
    end
  end

  always_ff @(posedge control_clk) begin
    flags1_q <= flags;
    flags2_q <= flags1_q;
  end

  // ---------------------------------------------------------------------------
  // SRAM output registers
  // ---------------------------------------------------------------------------
  // The read takes most of the cycle, so every SRAM output is registered
  // before the window rows are selected.
  logic        capture_clk;
  logic [31:0] capture_q [BANKS];

  clock_gate u_capture_gate (
    .clk       (core_clk),
    .enable    (read1_q | test_capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_q <= read_data;
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_test_words
    assign test_words[bank*32 +: 32] = capture_q[bank];
  end

  // ---------------------------------------------------------------------------
  // Window registers
  // ---------------------------------------------------------------------------
  // The confidence field of a window word holds the fill weight of the
  // row, the leading one of its confidence, so that the fill's adder trees
  // start from registered weights. The middle row's confidence is kept
  // beside the words for the centre.
  function automatic logic [7:0] power_weight(input logic [7:0] conf);
    logic seen;
    seen = 1'b0;
    for (int k = 7; k >= 0; k--) begin
      power_weight[k] = conf[k] & !seen;
      seen = seen | conf[k];
    end
  endfunction

  logic window_clk;

  clock_gate u_window_gate (
    .clk       (core_clk),
    .enable    (read2_q),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int p = 0; p < ROWS; p++) begin
      logic [31:0] word;
      word = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        word = word | ({32{select_q[p*BANKS+bank]}} & capture_q[bank]);
      end
      win_words[p*32 +: 24] <= word[23:0];
      win_words[p*32+24 +: 8] <= power_weight(word[31:24]);
      if (p == ROWS / 2)
        win_centre_conf <= word[31:24];
    end
  end

  // ---------------------------------------------------------------------------
  // Class store
  // ---------------------------------------------------------------------------
  logic [1:0] centre_class;
  logic       class_read;
  logic       class_gates_open;

  assign class_read = read2_q && flags2_q[1];

  class_store u_class_store (
    .core_clk        (core_clk),
    .scan_en         (scan_en),
    .write_enable    (solved_valid),
    .write_slot      (own_class_slot),
    .write_class     (solved_class),
    .read_enable     (class_read),
    .read_slot       (burst_class_slot_q),
    .read_class      (centre_class),
    .core_gates_open (class_gates_open)
  );

  always_ff @(posedge control_clk) begin
    if (class_read) begin
      win_class <= centre_class;
    end
  end

  // ---------------------------------------------------------------------------
  // Window marks
  // ---------------------------------------------------------------------------
  assign win_valid_early = read2_q;

  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      win_valid       <= 1'b0;
      win_first       <= 1'b0;
      win_frame_first <= 1'b0;
    end else begin
      win_valid       <= read2_q;
      win_first       <= read2_q && flags2_q[0];
      win_frame_first <= read2_q && flags2_q[0] && burst_frame_first_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Fill-section configuration
  // ---------------------------------------------------------------------------
  // The copy changes when the first centre of output row 0 enters the fill.
  // The last centre of the previous frame entered at least MIN_LINE-159
  // cycles before, so every fill stage up to that depth sees its own frame.
  logic [7:0] pending_floor_q;

  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      pending_floor_q <= CONFIG_RESET.conf_floor;
      fill_conf_floor <= CONFIG_RESET.conf_floor;
    end else begin
      if (start_q && start_frame_first_q) begin
        pending_floor_q <= front_conf_floor;
      end
      if (read2_q && flags2_q[2] && burst_frame_first_q) begin
        fill_conf_floor <= pending_floor_q;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Root gate terms
  // ---------------------------------------------------------------------------
  // The control term also leads the row, capture, window and class store
  // enables by one edge.
  assign core_wake       = control_work_next | write_work_next | burst_open_next;
  assign core_gates_open = control_open_q | ~reset_n | write_open_q | burst_open_q | start_q
                         | read1_q | read2_q | class_gates_open;

endmodule
