// -----------------------------------------------------------------------------
// result_output.sv : result alignment, marks and output registers
// -----------------------------------------------------------------------------

module result_output
  import ventoux_pkg::*;
(
  input  logic        clk,
  input  logic        core_clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // window marks
  input  logic        win_valid,
  input  logic        win_valid_early,
  input  logic        win_first,
  input  logic        win_frame_first,

  // phase unit
  input  logic        cordic_valid,
  input  logic        cordic_valid_early,
  input  logic [15:0] cordic_phase,
  input  logic [11:0] cordic_amp,
  input  logic [7:0]  cordic_conf,
  input  logic [1:0]  cordic_class,

  // result port
  output logic [15:0] res_phase,
  output logic [11:0] res_amp,
  output logic [7:0]  res_conf,
  output logic [1:0]  res_class,
  output logic        res_valid,
  output logic        res_sof,
  output logic        res_sol,

  // root gate terms
  output logic        core_wake,
  output logic        core_gates_open
);

  localparam int MARK_DELAY  = LATENCY_C - WINDOW_EDGE - 2;
  localparam int MARK_WIDTH  = $clog2(MARK_DELAY + 1);
  localparam int RESULT_BITS = 16 + 12 + 8 + 2;

  // The result gate and the root wake term take pad_valid[RESULT_PAD-1],
  // so the pad needs at least two stages.
  if (RESULT_PAD < 2) begin : gen_budget_check
    $error("result_output: RESULT_PAD = %0d, and the result gate needs at least 2 pad stages",
           RESULT_PAD);
  end

  // ---------------------------------------------------------------------------
  // Control clock
  // ---------------------------------------------------------------------------
  // The pad valid bits, the row marks and the valid and mark outputs change
  // only while results or window words are in flight, a mark is pending or
  // an output is 1, and in reset.
  logic [RESULT_PAD:1] pad_valid;
  logic                control_open_next;
  logic                control_open_q;
  logic                control_clk;
  logic                mark_busy_q;

  assign control_open_next = cordic_valid_early | cordic_valid | (|pad_valid)
                           | win_valid_early | win_valid | mark_busy_q | res_valid | res_sol;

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
  // Result pad
  // ---------------------------------------------------------------------------
  // Packed, so that each stage keeps its own register name
  logic [RESULT_PAD:1][RESULT_BITS-1:0] pad_data;
  logic                                 pad_active;
  logic                                 pad_clk;

  always_comb begin
    pad_active = cordic_valid;
    for (int stage = 1; stage < RESULT_PAD; stage++) begin
      pad_active = pad_active | pad_valid[stage];
    end
  end

  // The pad data runs on a clock gated by the valid bits.
  clock_gate u_pad_gate (
    .clk       (core_clk),
    .enable    (pad_active),
    .scan_en   (scan_en),
    .gated_clk (pad_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      pad_valid <= '0;
    end else begin
      pad_valid[1] <= cordic_valid;
      for (int stage = 2; stage <= RESULT_PAD; stage++) begin
        pad_valid[stage] <= pad_valid[stage-1];
      end
    end
  end

  always_ff @(posedge pad_clk) begin
    pad_data[1] <= {cordic_phase, cordic_amp, cordic_conf, cordic_class};
    for (int stage = 2; stage <= RESULT_PAD; stage++) begin
      pad_data[stage] <= pad_data[stage-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Row marks
  // ---------------------------------------------------------------------------
  // Column 0 of a row leaves exactly C cycles after its line start, counted
  // from the first window word, whatever the fill and phase latencies are.
  logic [MARK_WIDTH-1:0] mark_timer_q;
  logic                  mark_frame_q;
  logic                  mark_fire;

  assign mark_fire = mark_busy_q && (mark_timer_q == '0);

  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      mark_busy_q  <= 1'b0;
      mark_timer_q <= '0;
      mark_frame_q <= 1'b0;
    end else if (win_valid && win_first) begin
      mark_busy_q  <= 1'b1;
      mark_timer_q <= MARK_WIDTH'(MARK_DELAY);
      mark_frame_q <= win_frame_first;
    end else if (mark_fire) begin
      mark_busy_q <= 1'b0;
    end else if (mark_busy_q) begin
      mark_timer_q <= mark_timer_q - MARK_WIDTH'(1);
    end
  end

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
      res_sol   <= 1'b0;
      res_sof   <= 1'b0;
    end else begin
      res_valid <= pad_valid[RESULT_PAD];
      res_sol   <= mark_fire;
      res_sof   <= mark_fire && mark_frame_q;
    end
  end

  // The result data change only with a valid result and in reset.
  logic result_open_q;
  logic result_clk;

  always_ff @(posedge clk) begin
    result_open_q <= pad_valid[RESULT_PAD-1];
  end

  // The control term also leads the pad enable by one edge.
  assign core_wake       = control_open_next | pad_valid[RESULT_PAD-1];
  assign core_gates_open = control_open_q | result_open_q | ~reset_n | pad_active;

  clock_gate u_result_gate (
    .clk       (core_clk),
    .enable    (result_open_q | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!reset_n) begin
      res_phase <= '0;
      res_amp   <= '0;
      res_conf  <= '0;
      res_class <= '0;
    end else if (pad_valid[RESULT_PAD]) begin
      {res_phase, res_amp, res_conf, res_class} <= pad_data[RESULT_PAD];
    end
  end

  // A row mark without its first result means a latency constant is wrong.
  logic previous_valid_q;

  always_ff @(posedge clk) begin
    previous_valid_q <= pad_valid[RESULT_PAD];
  end

  // The check starts once a reset has reached the unit.
  // synthesis translate_off
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) reset_seen <= 1'b1;
  end

  always @(posedge clk) begin
    if (reset_seen && reset_n && mark_fire) begin
      assert (pad_valid[RESULT_PAD] && !previous_valid_q)
        else $error("result_output: row mark and first result disagree");
    end
  end
  // synthesis translate_on

endmodule
