// =============================================================================
// mbist_fault_tb.sv   Memory self-test against faulty SRAM cores
// =============================================================================

module mbist_fault_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sram_fault_pkg::*;

  localparam int MAX_MACROS = 6;
  localparam int WORDS      = 256;
  localparam int WATCHDOG   = 30000;

  localparam logic [11:0] MBIST = 12'h024;

  // Variant under test: five two-port or six single-port macros. BUSY runs
  // from edge T = w + 1 to T + 5638, or T + 5640 on single-port macros,
  // whose test idles one more edge in each background.
  bit single_port = 1'b0;
  int macros      = 5;
  int busy_edges  = 5638;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic        clk           = 1'b0;
  logic        aclk          = 1'b0;
  logic        rst_n         = 1'b0;
  logic        aresetn       = 1'b0;
  logic        test_mode     = 1'b0;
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
    .pix_data      (96'h0),
    .pix_valid     (1'b0),
    .pix_sof       (1'b0),
    .pix_sol       (1'b0),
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
    .test_mode     (test_mode),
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

  int     cycle  = -1;
  int     errors = 0;
  fault_t fault;

  // register accesses by the aclk edge that must accept them
  logic [31:0] write_data_at[int];
  logic [31:0] read_expected_at[int];
  string       read_label_at[int];
  bit          write_ready_before = 1'b0;
  bit          read_ready_before  = 1'b0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("MISMATCH cycle %0d: %s", cycle, text);
  endtask

  // FAIL is printed from the highest macro down. Macro 5's bit is read bit
  // 19, since bit 7 is REFUSED.
  function automatic string status_text(input logic [31:0] word);
    if (single_port)
      return $sformatf("BUSY %b DONE %b FAIL %b REFUSED %b FIRST_ADDRESS %0d FIRST_MACRO %0d other %h", word[0],
                       word[1], {word[19], word[6:2]}, word[7], word[15:8], word[18:16], word[31:20]);
    return $sformatf("BUSY %b DONE %b FAIL %b REFUSED %b FIRST_ADDRESS %0d FIRST_MACRO %0d other %h", word[0],
                     word[1], word[6:2], word[7], word[15:8], word[18:16], word[31:19]);
  endfunction

  // ===========================================================================
  // Cycle step: handshakes of the edge just passed, then inputs of the next
  // ===========================================================================

  // Ready outputs come from registers, so their level a quarter period after
  // one edge is the level that the next edge samples.
  task automatic handshakes(input int edge_cycle);
    logic [31:0] data;

    if (write_data_at.exists(edge_cycle)) begin
      if (!write_ready_before)
        fail($sformatf("write of %08h to MBIST not accepted at edge %0d", write_data_at[edge_cycle], edge_cycle));
      else if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== 2'b00)
        fail($sformatf("write at edge %0d: BVALID %b BRESP %b", edge_cycle, s_axi_bvalid, s_axi_bresp));
    end

    if (read_expected_at.exists(edge_cycle)) begin
      data = s_axi_rdata;
      if (!read_ready_before)
        fail($sformatf("%s: read not accepted at edge %0d", read_label_at[edge_cycle], edge_cycle));
      else if (s_axi_rvalid !== 1'b1 || s_axi_rresp !== 2'b00)
        fail($sformatf("%s: RVALID %b RRESP %b after edge %0d", read_label_at[edge_cycle], s_axi_rvalid,
                       s_axi_rresp, edge_cycle));
      else if (data !== read_expected_at[edge_cycle])
        fail($sformatf("%s, read accepted at edge %0d: %s, expected %s", read_label_at[edge_cycle], edge_cycle,
                       status_text(data), status_text(read_expected_at[edge_cycle])));
      else
        $display("%s, edge %0d: %s", read_label_at[edge_cycle], edge_cycle, status_text(data));
    end
  endtask

  task automatic drive(input int edge_cycle);
    rst_n   = edge_cycle >= 10;
    aresetn = edge_cycle >= 10;

    s_axi_awvalid = write_data_at.exists(edge_cycle);
    s_axi_wvalid  = write_data_at.exists(edge_cycle);
    s_axi_awaddr  = MBIST;
    s_axi_wdata   = write_data_at.exists(edge_cycle) ? write_data_at[edge_cycle] : 32'h0;
    s_axi_wstrb   = write_data_at.exists(edge_cycle) ? 4'hF : 4'h0;
    s_axi_arvalid = read_expected_at.exists(edge_cycle);
    s_axi_araddr  = MBIST;
    s_axi_bready  = edge_cycle >= 12;
    s_axi_rready  = edge_cycle >= 12;

    write_ready_before = s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
    read_ready_before  = s_axi_arready === 1'b1;
  endtask

  event stepped;

  initial begin : cycles
    wait (clock_ready);
    forever begin
      @(posedge clk);
      cycle++;
      #(period_ns / 4.0);
      handshakes(cycle);
      drive(cycle + 1);
      ->stepped;
    end
  end

  task automatic run_until(input int target);
    while (cycle < target)
      @stepped;
  endtask

  // ===========================================================================
  // Expected result: March C- on a model of the arrays
  // ===========================================================================

  logic [31:0] model       [MAX_MACROS][WORDS];
  bit          model_known [MAX_MACROS][WORDS];

  function automatic bit faulty_macro(input int macro);
    return fault.kind != FAULT_NONE && macro == fault.macro;
  endfunction

  function automatic int model_cell(input int macro, input int address);
    if (faulty_macro(macro) && fault.kind == FAULT_ALIAS && address == fault.partner)
      return fault.address;
    return address;
  endfunction

  function automatic logic [31:0] model_read(input int macro, input int address);
    logic [31:0] word;
    int          entry;
    entry = model_cell(macro, address);
    word = model[macro][entry];
    if (faulty_macro(macro) && fault.kind == FAULT_STUCK && entry == fault.address)
      word[fault.bit_index] = fault.value;
    if (faulty_macro(macro) && fault.kind == FAULT_READ_STUCK)
      word[fault.bit_index] = fault.value;
    return word;
  endfunction

  function automatic void model_write(input int macro, input int address, input logic [31:0] data);
    logic [31:0] old_word;
    logic [31:0] word;
    int          entry;
    int          b;
    bit          rising;
    bit          falling;

    entry     = model_cell(macro, address);
    old_word = model[macro][entry];
    word     = data;
    b        = fault.bit_index;
    if (faulty_macro(macro) && entry == fault.address) begin
      rising  = model_known[macro][entry] && old_word[b] === 1'b0 && data[b] === 1'b1;
      falling = model_known[macro][entry] && old_word[b] === 1'b1 && data[b] === 1'b0;
      case (fault.kind)
        FAULT_STUCK:
          word[b] = fault.value;
        FAULT_TRANSITION:
          if ((fault.rise && rising) || (!fault.rise && falling))
            word[b] = old_word[b];
        FAULT_COUPLING:
          if ((fault.rise && rising) || (!fault.rise && falling))
            word[b + 1] = fault.effect == EFFECT_FLIP ? ~data[b + 1] : fault.effect == EFFECT_FORCE_1;
        default: ;
      endcase
    end
    model[macro][entry]       = word;
    model_known[macro][entry] = 1'b1;
  endfunction

  // background 0 is solid, background 1 a checkerboard of bits and addresses
  function automatic logic [31:0] pattern(input bit value, input bit checkerboard, input int address);
    logic [31:0] word;
    for (int i = 0; i < 32; i++)
      word[i] = value ^ (checkerboard & (i[0] ^ address[0]));
    return word;
  endfunction

  // Elements 1 to 5 read r0, r1, r0, r1, r0 and write w1, w0, w1, w0 after
  // the read. The injected inversion follows the first failure registers,
  // which hold the target until a compare fails.
  function automatic logic [31:0] march(input bit inject, input int inject_macro, input int inject_address);
    logic [MAX_MACROS-1:0] failed;
    logic [MAX_MACROS-1:0] mismatch;
    logic [31:0]           expected;
    logic [31:0]           result;
    int                    first_macro;
    int                    first_address;
    int                    address;
    bit                    read_value;

    failed        = '0;
    first_macro   = inject ? inject_macro : 0;
    first_address = inject ? inject_address : 0;

    for (int checkerboard = 0; checkerboard < 2; checkerboard++) begin
      for (int a = 0; a < WORDS; a++)
        for (int m = 0; m < macros; m++)
          model_write(m, a, pattern(1'b0, checkerboard[0], a));

      for (int element = 1; element <= 5; element++) begin
        read_value = element % 2 == 0;
        for (int step = 0; step < WORDS; step++) begin
          address  = element <= 2 ? step : WORDS - 1 - step;
          mismatch = '0;
          for (int m = 0; m < macros; m++) begin
            expected = pattern(read_value, checkerboard[0], address);
            if (inject && address == first_address && m == first_macro)
              expected = ~expected;
            if (model_read(m, address) !== expected)
              mismatch[m] = 1'b1;
          end
          if (failed == '0 && mismatch != '0) begin
            first_address = address;
            for (int m = macros - 1; m >= 0; m--)
              if (mismatch[m])
                first_macro = m;
          end
          failed = failed | mismatch;
          if (element < 5)
            for (int m = 0; m < macros; m++)
              model_write(m, address, pattern(~read_value, checkerboard[0], address));
        end
      end
    end

    result        = 32'h0;
    result[1]     = 1'b1;
    result[6:2]   = failed[4:0];
    result[15:8]  = 8'(first_address);
    result[18:16] = 3'(first_macro);
    if (single_port)
      result[19] = failed[5];
    return result;
  endfunction

  // ===========================================================================
  // Tests
  // ===========================================================================

  bit inject         = 1'b0;
  int inject_macro   = 0;
  int inject_address = 0;
  bit wrong          = 1'b0;
  bit test_mode_run  = 1'b0;

  // A write with START = 0 during the test carries other injection fields,
  // which the running test must ignore.
  bit retarget         = 1'b0;
  int retarget_macro   = 0;
  int retarget_address = 0;

  // Test 1 reads two edges before DONE can show, test 2 at the first edge
  // that must show it. A read is accepted two aclk edges after the last at
  // the earliest, so one test cannot read at both.
  task automatic run_test(input int index, input bit read_early);
    logic [31:0] busy_word;
    logic [31:0] final_word;
    logic [31:0] command;
    int          w;

    busy_word  = 32'h0000_0001;
    final_word = march(inject, inject_macro, inject_address);
    if (wrong) begin
      final_word[15:8] = final_word[15:8] + 8'd1;
      $display("self-test: FIRST_ADDRESS expected one too high");
    end

    command = {16'd0, 8'(inject_address), 3'd0, 3'(inject_macro), inject, 1'b1};
    w = cycle + 4;
    if (w % 2 != 0)
      w++;
    write_data_at[w] = command;
    read_expected_at[w + 2]         = busy_word;
    read_label_at[w + 2]            = $sformatf("test %0d after START", index);
    if (retarget)
      write_data_at[w + 20] = {16'd0, 8'(retarget_address), 3'd0, 3'(retarget_macro), 1'b1, 1'b0};
    if (read_early) begin
      read_expected_at[w + busy_edges]     = busy_word;
      read_label_at[w + busy_edges]        = $sformatf("test %0d at START + %0d", index, busy_edges);
      read_expected_at[w + busy_edges + 4] = final_word;
      read_label_at[w + busy_edges + 4]    = $sformatf("test %0d at START + %0d", index, busy_edges + 4);
      run_until(w + busy_edges + 6);
    end else begin
      read_expected_at[w + busy_edges + 2] = final_word;
      read_label_at[w + busy_edges + 2]    = $sformatf("test %0d at START + %0d", index, busy_edges + 2);
      run_until(w + busy_edges + 4);
    end
    $display("test %0d: START at edge %0d, expected %s", index, w, status_text(final_word));
  endtask

  // A self-test with test_mode held writes and reads through the line
  // buffer's registers as usual, and no macro may see an enable.
  task automatic run_in_test_mode();
    int w;

    w = cycle + 4;
    if (w % 2 != 0)
      w++;
    test_mode      = 1'b1;
    test_mode_held = 1'b1;
    write_data_at[w]        = 32'h0000_0001;
    read_expected_at[w + 2] = 32'h0000_0001;
    read_label_at[w + 2]    = "test-mode run after START";
    run_until(w + busy_edges + 4);
    test_mode_held = 1'b0;
    test_mode      = 1'b0;
    if (test_mode_accesses != 0)
      fail($sformatf("%0d macro edges with an enable while test_mode was held", test_mode_accesses));
    $display("test-mode run: START at edge %0d, %0d macro edges with an enable", w, test_mode_accesses);
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  string model_name = "kit";

  initial begin : run
    fault = fault_from_plusargs();
    single_port = $test$plusargs("single_port");
    if (single_port) begin
      macros     = 6;
      busy_edges = 5640;
    end
    if (fault.kind != FAULT_NONE && (fault.macro < 0 || fault.macro >= macros))
      $fatal(1, "fault_macro must be 0 to %0d", macros - 1);
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("model=%s", model_name));
    if ($value$plusargs("inject_macro=%d", inject_macro))
      inject = 1'b1;
    void'($value$plusargs("inject_address=%d", inject_address));
    wrong = $test$plusargs("wrong_expectation");
    test_mode_run = $test$plusargs("test_mode");
    if (test_mode_run && model_name != "fault")
      $fatal(1, "the test-mode run counts macro enables in the fault cores: give +model=fault");
    if ($value$plusargs("retarget_macro=%d", retarget_macro))
      retarget = 1'b1;
    void'($value$plusargs("retarget_address=%d", retarget_address));
    $display("%0d %s macros, fault: %s, core model %s%s%s", macros, single_port ? "single-port" : "two-port",
             fault_text(fault), model_name,
             inject ? $sformatf(", injection at macro %0d address %0d", inject_macro, inject_address) : "",
             retarget ? $sformatf(", rewritten to macro %0d address %0d during the test", retarget_macro,
                                  retarget_address) : "");

    if (model_name != "kit" && model_name != "fault")
      $fatal(1, "model must be kit or fault, not %s", model_name);
    if (model_name == "kit" && fault.kind != FAULT_NONE)
      $fatal(1, "the kit's core carries no fault");

    clock_ready = 1'b1;
    drive(0);

    // status after reset
    read_expected_at[40] = 32'h0;
    read_label_at[40]    = "after reset";
    run_until(44);

    // every core in place, the fault in exactly one
    if (model_name == "fault" && cores_seen != macros)
      fail($sformatf("%0d faulty-core instances, expected %0d", cores_seen, macros));
    if (model_name == "kit" && cores_seen != 0)
      fail($sformatf("%0d faulty-core instances in a run of the kit's core", cores_seen));
    if (cores_armed != (fault.kind == FAULT_NONE ? 0 : 1))
      fail($sformatf("fault placed in %0d macros", cores_armed));

    if (test_mode_run) begin
      run_in_test_mode();
    end else begin
      run_test(1, 1'b1);
      run_test(2, 1'b0);
    end

    $display("summary: %0d mismatches, %0d cycles", errors, cycle + 1);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches", errors);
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
