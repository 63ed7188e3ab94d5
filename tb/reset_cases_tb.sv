// =============================================================================
// reset_cases_tb.sv   Resets at a frame mark and clock-gate checks
// =============================================================================

module reset_cases_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int COLUMNS      = 160;
  localparam int LINE         = 176;
  localparam int ROWS         = 4;
  localparam int H_WORDS      = 3;
  localparam int FRAME_WORDS  = ROWS * H_WORDS;
  localparam int FRAME_RESULTS = ROWS * COLUMNS;
  localparam int READ_DELAY   = ventoux_pkg::FRONT_LATENCY + 162 + ventoux_pkg::BURST_SHIFT;
  localparam int WATCHDOG     = 200000;

  localparam logic [11:0] CTRL        = 12'h000;
  localparam logic [11:0] APPLY       = 12'h004;
  localparam logic [11:0] FRAME_ROWS  = 12'h00C;
  localparam logic [11:0] FRAME_COUNT = 12'h01C;

  // enable with both ends replicated, so that no halo input is needed
  localparam logic [31:0] CTRL_ENABLED = 32'h0000_0007;
  localparam logic [31:0] ARM          = 32'h8000_0000;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic        clk           = 1'b0;
  logic        aclk          = 1'b0;
  logic        rst_n         = 1'b0;
  logic        aresetn       = 1'b0;
  logic [95:0] pix_data      = '0;
  logic        pix_valid     = 1'b0;
  logic        pix_sof       = 1'b0;
  logic        pix_sol       = 1'b0;
  logic [11:0] s_axi_awaddr  = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata   = '0;
  logic [3:0]  s_axi_wstrb   = '0;
  logic        s_axi_wvalid  = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready  = 1'b0;
  logic [11:0] s_axi_araddr  = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready  = 1'b0;
  logic [7:0]  scan_out;
  logic [15:0] res_phase;
  logic [11:0] res_amp;
  logic [7:0]  res_conf;
  logic [1:0]  res_class;
  logic        res_valid;
  logic        res_sof;
  logic        res_sol;
  logic [32:0] xw_out;
  logic [32:0] xe_out;

  ventoux_mac dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .pix_data      (pix_data),
    .pix_valid     (pix_valid),
    .pix_sof       (pix_sof),
    .pix_sol       (pix_sol),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (3'b000),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (3'b000),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .res_phase     (res_phase),
    .res_amp       (res_amp),
    .res_conf      (res_conf),
    .res_class     (res_class),
    .res_valid     (res_valid),
    .res_sof       (res_sof),
    .res_sol       (res_sol),
    .xw_out        (xw_out),
    .xw_in         (33'h0),
    .xe_out        (xe_out),
    .xe_in         (33'h0)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================

  real period_ns   = 6.666;
  bit  clock_ready = 1'b0;

  // aclk toggles with every rising clk edge, so it rises at the even edges
  initial begin : clocks
    int period_ps;
    int high_ps;
    wait (clock_ready);
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    #((period_ps - high_ps) * 1ps);
    forever begin
      clk = 1'b1;
      aclk = ~aclk;
      #(high_ps * 1ps);
      clk = 1'b0;
      #((period_ps - high_ps) * 1ps);
    end
  end

  // ===========================================================================
  // State
  // ===========================================================================

  int    cycle        = -1;
  int    case_errors  = 0;
  int    check_errors = 0;
  int    cases_failed = 0;
  int    cases_run    = 0;
  string selected     = "all";

  // pixel marks and reset levels by the cycle whose edge samples them
  bit    line_marks[int];
  bit    frame_marks[int];
  logic  pixel_reset_levels[int];
  logic  axi_reset_levels[int];

  // outputs counted in a window
  int    window_start = 0;
  int    window_end   = -1;
  int    link_words   = 0;
  int    results      = 0;

  // white-box history: terms seen after each of the last two edges
  bit    checks_on          = 1'b0;
  logic  control_term [2]   = '{1'b0, 1'b0};
  logic  write_term   [2]   = '{1'b0, 1'b0};
  logic  fill_term          = 1'b0;
  logic  reset_seen         = 1'b1;
  logic  row_start_seen     = 1'b0;
  int    last_timer         = -1;
  int    rows_timed         = 0;

  // ===========================================================================
  // Reporting
  // ===========================================================================

  task automatic fail(input string text);
    case_errors++;
    if (case_errors <= 10)
      $display("MISMATCH cycle %0d: %s", cycle, text);
  endtask

  task automatic check_fail(input string text);
    check_errors++;
    if (check_errors <= 10)
      $display("MISMATCH cycle %0d: %s", cycle, text);
  endtask

  // ===========================================================================
  // Cycle step: outputs of the edge just passed, then inputs of the next
  // ===========================================================================

  function automatic logic [95:0] pixel_pattern(input int index);
    logic [95:0] word;
    for (int tap = 0; tap < 8; tap++)
      word[12*tap +: 12] = 12'(index * 37 + tap * 501 + 700);
    return word;
  endfunction

  task automatic drive(input int target);
    pix_valid = line_marks.exists(target);
    pix_sol   = line_marks.exists(target);
    pix_sof   = frame_marks.exists(target);
    pix_data  = pixel_pattern(target);
    if (pixel_reset_levels.exists(target))
      rst_n = pixel_reset_levels[target];
    if (axi_reset_levels.exists(target))
      aresetn = axi_reset_levels[target];
  endtask

  task automatic count_outputs();
    if (cycle >= window_start && cycle <= window_end) begin
      if (xw_out[32] === 1'b1)
        link_words++;
      if (res_valid === 1'b1)
        results++;
    end
  endtask

  // Line-buffer control and write gates (specification section 11.1): a gate
  // passes edge E exactly when its open terms held after edge E - 2, and the
  // control gate also for every reset edge.
  task automatic check_gates();
    logic control_passed;
    logic write_passed;
    logic fill_passed;
    logic control_expected;
    logic write_expected;
    logic fill_expected;
    logic control_now;
    logic write_now;
    logic fill_now;
    logic [3:0] halo_phase;
    int loaded;

    control_passed = dut.u_line_buffer.control_clk;
    write_passed   = dut.u_line_buffer.write_clk;
    fill_passed    = dut.u_fill.datapath_clock;

    control_expected = control_term[1] | reset_seen;
    write_expected   = write_term[1];
    fill_expected    = fill_term;

    if (checks_on) begin
      if (control_passed !== control_expected)
        check_fail($sformatf("line-buffer control gate %s an edge with its terms %b and reset %b",
                             control_passed ? "passed" : "held", control_term[1], reset_seen));
      if (write_passed !== write_expected)
        check_fail($sformatf("line-buffer write gate %s an edge with its terms %b",
                             write_passed ? "passed" : "held", write_term[1]));
      if (fill_passed !== fill_expected)
        check_fail($sformatf("fill datapath gate %s an edge with a word or centre in flight %b",
                             fill_passed ? "passed" : "held", fill_term));
    end

    // Two timers take the row starts in turn.
    if (checks_on && row_start_seen === 1'b1 && reset_seen === 1'b0) begin
      loaded = -1;
      for (int t = 0; t < 2; t++)
        if (dut.u_line_buffer.timer_busy_q[t] === 1'b1 && dut.u_line_buffer.timer_q[t] == READ_DELAY - 1)
          loaded = t;
      if (loaded < 0)
        check_fail("row start loaded no read timer");
      else if (loaded == last_timer)
        check_fail($sformatf("read timer %0d took two row starts in a row", loaded));
      last_timer = loaded;
      rows_timed++;
    end

    // terms after this edge
    halo_phase  = dut.u_line_buffer.halo_phase_q;
    control_now = dut.u_line_buffer.read_start | dut.u_line_buffer.start_q
                | (|dut.u_line_buffer.timer_busy_q) | dut.u_line_buffer.read_enable_q
                | dut.u_line_buffer.read1_q | dut.u_line_buffer.read2_q
                | dut.u_line_buffer.solved_valid_early | dut.u_line_buffer.solved_valid
                | (halo_phase != 4'd0);
    // Single-port halo words are loaded from the edge after the last solved
    // word, at phases 1 to 6, and two-port ones at phases 4 to 9.
    if (ventoux_pkg::SINGLE_PORT)
      write_now = dut.u_line_buffer.solved_valid_early
                | (dut.u_line_buffer.solved_valid && dut.u_line_buffer.column_q == 8'd159)
                | (halo_phase >= 4'd1 && halo_phase <= 4'd5);
    else
      write_now = dut.u_line_buffer.solved_valid_early | (halo_phase >= 4'd3 && halo_phase <= 4'd8);
    fill_now    = dut.u_fill.win_valid | (|dut.u_fill.valid_pipe[ventoux_pkg::FILL_LATENCY-1:1]);

    control_term[1] = control_term[0];
    control_term[0] = control_now;
    write_term[1]   = write_term[0];
    write_term[0]   = write_now;
    fill_term       = fill_now;
    reset_seen      = ~dut.pixel_reset_n;
    row_start_seen  = dut.u_line_buffer.start_q;
    if (reset_seen !== 1'b0)
      last_timer = -1;
  endtask

  // One process samples and drives every cycle; the cases wait for it.
  event stepped;

  initial begin : cycles
    wait (clock_ready);
    forever begin
      @(posedge clk);
      cycle++;
      #(period_ns / 4.0);
      count_outputs();
      check_gates();
      drive(cycle + 1);
      ->stepped;
    end
  end

  task automatic step();
    @stepped;
  endtask

  task automatic run_until(input int target);
    while (cycle < target)
      step();
  endtask

  // ===========================================================================
  // AXI4-Lite master
  // ===========================================================================

  // Outputs read a quarter period after an edge hold until the next aclk edge,
  // which is the edge after an odd cycle.
  task automatic to_aclk_edge();
    if (cycle % 2 == 0)
      step();
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           output logic [1:0] response);
    bit   address_done = 1'b0;
    bit   data_done    = 1'b0;
    logic address_ready;
    logic data_ready;
    logic valid;

    to_aclk_edge();
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    while (!(address_done && data_done)) begin
      to_aclk_edge();
      address_ready = s_axi_awready;
      data_ready    = s_axi_wready;
      step();
      if (s_axi_awvalid && address_ready === 1'b1) begin
        s_axi_awvalid = 1'b0;
        address_done  = 1'b1;
      end
      if (s_axi_wvalid && data_ready === 1'b1) begin
        s_axi_wvalid = 1'b0;
        data_done    = 1'b1;
      end
    end
    do begin
      to_aclk_edge();
      valid    = s_axi_bvalid;
      response = s_axi_bresp;
      step();
    end while (valid !== 1'b1);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    logic ready;
    logic valid;

    to_aclk_edge();
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    do begin
      to_aclk_edge();
      ready = s_axi_arready;
      step();
    end while (ready !== 1'b1);
    s_axi_arvalid = 1'b0;
    do begin
      to_aclk_edge();
      valid    = s_axi_rvalid;
      data     = s_axi_rdata;
      response = s_axi_rresp;
      step();
    end while (valid !== 1'b1);
    s_axi_rready = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response !== 2'b00)
      fail($sformatf("write of %08h to %03h: BRESP %0d", data, address, response));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    if (response !== 2'b00 || data !== expected)
      fail($sformatf("%s: read of %03h gave %08h (RRESP %0d), expected %08h", what, address, data, response,
                     expected));
  endtask

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  // A frame of ROWS lines of period line_period from the pix_sof cycle
  task automatic add_frame(input int start, input int line_period);
    frame_marks[start] = 1'b1;
    for (int row = 0; row < ROWS; row++)
      line_marks[start + row * line_period] = 1'b1;
  endtask

  // The pin is low for the one edge given
  task automatic pixel_reset_at(input int edge_cycle);
    pixel_reset_levels[edge_cycle]     = 1'b0;
    pixel_reset_levels[edge_cycle + 1] = 1'b1;
  endtask

  // aclk edges are even, so the pin is low for the one aclk edge given
  task automatic axi_reset_at(input int edge_cycle);
    axi_reset_levels[edge_cycle - 1] = 1'b0;
    axi_reset_levels[edge_cycle + 1] = 1'b1;
  endtask

  // Both domains reset for a few edges, then released
  task automatic reset_both();
    int start;
    start = cycle + 2;
    pixel_reset_levels[start] = 1'b0;
    axi_reset_levels[start]   = 1'b0;
    pixel_reset_levels[start + 8] = 1'b1;
    axi_reset_levels[start + 8]   = 1'b1;
    run_until(start + 20);
    checks_on = 1'b1;
  endtask

  // Results and exchange words of the frame whose pix_sof is at start
  task automatic observe_frame(input int start, input int line_period);
    window_start = start;
    window_end   = start + (ROWS + 2) * line_period + LINE + 216;
    link_words   = 0;
    results      = 0;
    run_until(window_end);
  endtask

  task automatic expect_frame(input bit enabled, input string what);
    int words_expected;
    int results_expected;
    words_expected   = enabled ? FRAME_WORDS : 0;
    results_expected = enabled ? FRAME_RESULTS : 0;
    if (link_words != words_expected || results != results_expected)
      fail($sformatf("%s: %0d xw_out words and %0d results, expected %0d and %0d (frame %s)", what,
                     link_words, results, words_expected, results_expected, enabled ? "enabled" : "disabled"));
  endtask

  // ===========================================================================
  // Cases
  // ===========================================================================

  // rst_n sampled low at edge e + offset near a pix_sof at edge e that matches
  // APPLY (interface section 9): for e - 1 the transfer is lost, for e it is
  // made at an even e and lost at an odd e, and from e + 1 on it is made. A
  // lost transfer leaves ARM at 1 and the active set as it was.
  task automatic case_pixel_reset(input int parity, input int offset);
    int  mark;
    int  next_mark;
    bit  made;

    made = offset >= 1 || (offset == 0 && parity == 0);
    reset_both();
    write_register(CTRL, CTRL_ENABLED);
    write_register(FRAME_ROWS, ROWS);
    write_register(APPLY, ARM | 32'd1);

    // frame 0 disabled, frame 1 matches at edge mark
    frame_marks[cycle + 10] = 1'b1;
    line_marks[cycle + 10]  = 1'b1;
    mark = cycle + 10 + LINE;
    if (mark % 2 != parity)
      mark++;
    frame_marks[mark] = 1'b1;
    line_marks[mark]  = 1'b1;
    pixel_reset_at(mark + offset);

    // frame 0 after the reset does not match APPLY.FRAME = 1 and takes the active set
    next_mark = mark + 3 * LINE;
    add_frame(next_mark, LINE);
    observe_frame(next_mark, LINE);
    expect_frame(made, $sformatf("frame after the transfer %s", made ? "made" : "lost"));
    expect_register(APPLY, made ? 32'd1 : (ARM | 32'd1), "APPLY after the pixel reset");
    expect_register(FRAME_COUNT, 32'd1, "FRAME_COUNT after one frame");
  endtask

  // aresetn in effect from aclk edge e + offset near a pix_sof at edge e
  // (interface sections 8 and 9). The front-end copy is loaded at e + 1 from
  // the sets as registered before that edge, so a reset in effect by then
  // disables the frame, and one that comes later leaves the frame to finish
  // on its copies. FRAME_COUNT is not affected.
  task automatic case_axi_reset(input int parity, input int offset, input bit matching);
    int mark;
    bit enabled;

    enabled = offset > 1;
    reset_both();
    write_register(CTRL, CTRL_ENABLED);
    write_register(FRAME_ROWS, ROWS);
    write_register(APPLY, ARM | 32'd0);

    // frame 0 takes the staged set and enables the active set
    add_frame(cycle + 10, LINE);
    observe_frame(cycle + 10, LINE);
    expect_frame(1'b1, "frame 0 with the set applied");
    if (matching)
      write_register(APPLY, ARM | 32'd1);

    // frame 1 at edge mark, the AXI domain in reset from edge mark + offset
    mark = cycle + 20;
    if (mark % 2 != parity)
      mark++;
    add_frame(mark, LINE);
    axi_reset_at(mark + offset - 4);
    observe_frame(mark, LINE);
    expect_frame(enabled, $sformatf("frame with the AXI domain in reset from edge e%s%0d",
                                    offset < 0 ? "" : "+", offset));
    expect_register(FRAME_COUNT, 32'd2, "FRAME_COUNT after the AXI reset");
    if (matching)
      expect_register(APPLY, 32'd0, "APPLY after the AXI reset");
  endtask

  // Frames at an odd line period, where every row start is one cycle later
  // in the period than the last
  task automatic case_odd_period();
    reset_both();
    write_register(CTRL, CTRL_ENABLED);
    write_register(FRAME_ROWS, ROWS);
    write_register(APPLY, ARM | 32'd0);
    add_frame(cycle + 10, LINE + 1);
    observe_frame(cycle + 10, LINE + 1);
    expect_frame(1'b1, "frame 0 at an odd line period");
    add_frame(cycle + 10, LINE + 1);
    observe_frame(cycle + 10, LINE + 1);
    expect_frame(1'b1, "frame 1 at an odd line period");
    if (rows_timed < 2 * ROWS)
      fail($sformatf("%0d row starts timed, expected %0d", rows_timed, 2 * ROWS));
  endtask

  task automatic run_case(input string name);
    if (selected != "all" && selected != name)
      return;
    case_errors  = 0;
    check_errors = 0;
    rows_timed   = 0;
    case (name)
      "pixel_reset_even_before": case_pixel_reset(0, -1);
      "pixel_reset_even_at":     case_pixel_reset(0, 0);
      "pixel_reset_even_after":  case_pixel_reset(0, 1);
      "pixel_reset_odd_before":  case_pixel_reset(1, -1);
      "pixel_reset_odd_at":      case_pixel_reset(1, 0);
      "pixel_reset_odd_after":   case_pixel_reset(1, 1);
      "axi_reset_even_at":       case_axi_reset(0, 0, 1'b0);
      "axi_reset_even_after":    case_axi_reset(0, 2, 1'b0);
      "axi_reset_odd_before":    case_axi_reset(1, -1, 1'b0);
      "axi_reset_even_matching": case_axi_reset(0, 0, 1'b1);
      "odd_period":              case_odd_period();
      default:                   fail($sformatf("no case %s", name));
    endcase
    cases_run++;
    if (case_errors == 0 && check_errors == 0) begin
      $display("CASE %s PASS", name);
    end else begin
      cases_failed++;
      $display("CASE %s FAIL (%0d mismatches, %0d gate and timer faults)", name, case_errors, check_errors);
    end
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin : run
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("case=%s", selected));
    clock_ready = 1'b1;
    drive(0);

    run_case("pixel_reset_even_before");
    run_case("pixel_reset_even_at");
    run_case("pixel_reset_even_after");
    run_case("pixel_reset_odd_before");
    run_case("pixel_reset_odd_at");
    run_case("pixel_reset_odd_after");
    run_case("axi_reset_even_at");
    run_case("axi_reset_even_after");
    run_case("axi_reset_odd_before");
    run_case("axi_reset_even_matching");
    run_case("odd_period");

    $display("summary: %0d cases, %0d failed, %0d cycles", cases_run, cases_failed, cycle + 1);
    if (cases_run > 0 && cases_failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d of %0d cases failed", cases_failed, cases_run);
    end
    $finish;
  end

  initial begin : watchdog
    wait (clock_ready);
    #(WATCHDOG * period_ns);
    $display("watchdog: %0d cycles", WATCHDOG);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
