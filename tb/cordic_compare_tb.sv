// -----------------------------------------------------------------------------
// cordic_compare_tb.sv : CORDIC against the 8-stage reference
// -----------------------------------------------------------------------------

module cordic_compare_tb;

  localparam int LATENCY = 13;

  logic        clk = 1'b0;
  logic        reset_n = 1'b0;
  logic        valid_next = 1'b0;
  logic        fill_valid = 1'b0;
  logic [11:0] i_next;
  logic [11:0] q_next;
  logic [7:0]  conf_next;
  logic [1:0]  class_next;
  logic [11:0] fill_i = '0;
  logic [11:0] fill_q = '0;
  logic [7:0]  fill_conf = '0;
  logic [1:0]  fill_class = '0;

  logic        design_valid;
  logic [15:0] design_phase;
  logic [11:0] design_amp;
  logic [7:0]  design_conf;
  logic [1:0]  design_class;
  logic        reference_valid;
  logic [15:0] reference_phase;
  logic [11:0] reference_amp;
  logic [7:0]  reference_conf;
  logic [1:0]  reference_class;

  cordic u_design (
    .clk (clk), .core_clk (clk), .reset_n (reset_n), .scan_en (1'b0),
    .fill_valid (fill_valid), .fill_valid_early (valid_next),
    .fill_i (fill_i), .fill_q (fill_q), .fill_conf (fill_conf), .fill_class (fill_class),
    .cordic_valid (design_valid), .cordic_valid_early (),
    .cordic_phase (design_phase), .cordic_amp (design_amp),
    .cordic_conf (design_conf), .cordic_class (design_class),
    .core_wake (), .core_gates_open ()
  );

  cordic_reference u_reference (
    .clk (clk), .core_clk (clk), .reset_n (reset_n), .scan_en (1'b0),
    .fill_valid (fill_valid), .fill_valid_early (valid_next),
    .fill_i (fill_i), .fill_q (fill_q), .fill_conf (fill_conf), .fill_class (fill_class),
    .cordic_valid (reference_valid), .cordic_valid_early (),
    .cordic_phase (reference_phase), .cordic_amp (reference_amp),
    .cordic_conf (reference_conf), .cordic_class (reference_class),
    .core_wake (), .core_gates_open ()
  );

  typedef struct packed {
    logic [15:0] phase;
    logic [11:0] amp;
    logic [7:0]  conf;
    logic [1:0]  class_code;
  } result_t;

  result_t reference_results[$];
  int      input_cycles[$];
  int      cycle = 0;
  int      compared = 0;
  int      mismatches = 0;
  int      latency_errors = 0;
  longint  index = 0;
  bit      exhaustive = 1'b0;

  always #1 clk = ~clk;

  // Inputs
  always @(posedge clk) begin
    cycle <= cycle + 1;
    fill_valid <= valid_next;
    fill_i <= i_next;
    fill_q <= q_next;
    fill_conf <= conf_next;
    fill_class <= class_next;
    if (valid_next)
      input_cycles.push_back(cycle + 1);
  end

  // Every (I, Q) pair in turn, or random words with gaps
  always @(negedge clk) begin
    if (cycle > 5)
      reset_n = 1'b1;
    if (!reset_n) begin
      valid_next = 1'b0;
    end else if (exhaustive) begin
      valid_next = index < (64'd1 << 24);
      {i_next, q_next} = index[23:0];
      conf_next = index[7:0] ^ index[15:8] ^ index[23:16];
      class_next = index[1:0] ^ index[9:8];
      if (valid_next)
        index++;
    end else begin
      valid_next = ($urandom % 7) < 4;
      i_next = $urandom;
      q_next = $urandom;
      conf_next = $urandom;
      class_next = $urandom;
    end
  end

  // Outputs, compared in order, with the latency of each result
  always @(posedge clk) begin
    #0.5;
    if (reference_valid)
      reference_results.push_back('{reference_phase, reference_amp, reference_conf, reference_class});
    if (design_valid) begin
      result_t expected;
      int start;
      start = input_cycles.pop_front();
      if (cycle - start != LATENCY) begin
        latency_errors++;
        if (latency_errors < 5)
          $display("latency %0d at cycle %0d", cycle - start, cycle);
      end
      if (reference_results.size() == 0) begin
        mismatches++;
        $display("result with no reference result at cycle %0d", cycle);
      end else begin
        expected = reference_results.pop_front();
        compared++;
        if (expected !== {design_phase, design_amp, design_conf, design_class}) begin
          mismatches++;
          if (mismatches < 10)
            $display("cycle %0d: reference %h %h %h %0d, design %h %h %h %0d", cycle,
                     expected.phase, expected.amp, expected.conf, expected.class_code,
                     design_phase, design_amp, design_conf, design_class);
        end
      end
    end
  end

  initial begin
    if ($test$plusargs("exhaustive"))
      exhaustive = 1'b1;
    if (exhaustive)
      wait (index == (64'd1 << 24));
    else
      repeat (2000000) @(posedge clk);
    repeat (40) @(posedge clk);
    $display("compared %0d, mismatches %0d, latency errors %0d", compared, mismatches, latency_errors);
    if (compared > 0 && mismatches == 0 && latency_errors == 0)
      $display("CORDIC COMPARE PASS");
    else
      $display("CORDIC COMPARE FAIL");
    $finish;
  end

endmodule
