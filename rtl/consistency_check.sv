// -----------------------------------------------------------------------------
// consistency_check.sv : tap-pair sums tested against the noise threshold
// -----------------------------------------------------------------------------

module consistency_check (
  input  logic         clk,
  input  logic         core_clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         front_valid,
  input  logic [95:0]  front_taps,
  input  logic [207:0] cfg_threshold,
  output logic         check_valid,
  output logic         check_saturated,
  output logic         check_ok_a,
  output logic         check_ok_b,
  output logic         check_ok_cross,
  output logic         check_a_first,
  output logic [51:0]  check_difference,
  output logic         core_wake,
  output logic         core_gates_open
);

  // -------------------------------------------------------------------------
  // Valid pipeline
  // -------------------------------------------------------------------------
  logic valid_sum;
  logic valid_error;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_sum   <= 1'b0;
      valid_error <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      valid_sum   <= front_valid;
      valid_error <= valid_sum;
      check_valid <= valid_error;
    end
  end

  // -------------------------------------------------------------------------
  // Datapath clock
  // -------------------------------------------------------------------------
  logic datapath_clk;

  // The valid inputs one edge ahead, the classifier's check_valid included
  assign core_wake       = front_valid | valid_sum | valid_error;
  assign core_gates_open = front_valid | valid_sum | valid_error;

  clock_gate gate_datapath (
    .clk       (core_clk),
    .enable    (front_valid | valid_sum | valid_error),
    .scan_en   (scan_en),
    .gated_clk (datapath_clk)
  );

  // -------------------------------------------------------------------------
  // Stage 1: pair sums and differences
  // -------------------------------------------------------------------------
  logic [11:0] tap_a [4];
  logic [11:0] tap_b [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      tap_a[k] = front_taps[12*k +: 12];
      tap_b[k] = front_taps[48 + 12*k +: 12];
    end
  end

  logic        [12:0] pair_sum        [4];
  logic signed [12:0] pair_difference [4];
  logic               saturated_sum;

  always_ff @(posedge datapath_clk) begin
    pair_sum[0]        <= {1'b0, tap_a[0]} + {1'b0, tap_a[2]};
    pair_sum[1]        <= {1'b0, tap_a[1]} + {1'b0, tap_a[3]};
    pair_sum[2]        <= {1'b0, tap_b[2]} + {1'b0, tap_b[0]};
    pair_sum[3]        <= {1'b0, tap_b[3]} + {1'b0, tap_b[1]};
    pair_difference[0] <= $signed({1'b0, tap_a[0]}) - $signed({1'b0, tap_a[2]});
    pair_difference[1] <= $signed({1'b0, tap_a[1]}) - $signed({1'b0, tap_a[3]});
    pair_difference[2] <= $signed({1'b0, tap_b[2]}) - $signed({1'b0, tap_b[0]});
    pair_difference[3] <= $signed({1'b0, tap_b[3]}) - $signed({1'b0, tap_b[1]});
    saturated_sum      <= (&tap_a[0]) | (&tap_a[1]) | (&tap_a[2]) | (&tap_a[3])
                        | (&tap_b[0]) | (&tap_b[1]) | (&tap_b[2]) | (&tap_b[3]);
  end

  // -------------------------------------------------------------------------
  // Stage 2: subframe sums, subframe errors, signal level
  // -------------------------------------------------------------------------
  logic [14:0] signal_total;

  assign signal_total = {2'b00, pair_sum[0]} + {2'b00, pair_sum[1]}
                      + {2'b00, pair_sum[2]} + {2'b00, pair_sum[3]};

  logic [13:0] subframe_sum_a;
  logic [13:0] subframe_sum_b;
  logic [12:0] error_a;
  logic [12:0] error_b;
  logic [3:0]  level;
  logic [51:0] difference_error;
  logic        saturated_error;

  always_ff @(posedge datapath_clk) begin
    subframe_sum_a   <= {1'b0, pair_sum[0]} + {1'b0, pair_sum[1]};
    subframe_sum_b   <= {1'b0, pair_sum[2]} + {1'b0, pair_sum[3]};
    error_a          <= (pair_sum[0] >= pair_sum[1]) ? pair_sum[0] - pair_sum[1]
                                                     : pair_sum[1] - pair_sum[0];
    error_b          <= (pair_sum[2] >= pair_sum[3]) ? pair_sum[2] - pair_sum[3]
                                                     : pair_sum[3] - pair_sum[2];
    level            <= signal_total[14:11];
    difference_error <= {pair_difference[3], pair_difference[2],
                         pair_difference[1], pair_difference[0]};
    saturated_error  <= saturated_sum;
  end

  // -------------------------------------------------------------------------
  // Stage 3: threshold tests and error order
  // -------------------------------------------------------------------------
  logic [14:0] cross_magnitude;
  logic [12:0] error_cross;
  logic [12:0] threshold;

  assign cross_magnitude = (subframe_sum_a >= subframe_sum_b)
                         ? {1'b0, subframe_sum_a} - {1'b0, subframe_sum_b}
                         : {1'b0, subframe_sum_b} - {1'b0, subframe_sum_a};
  assign error_cross     = cross_magnitude[13:1];
  assign threshold       = cfg_threshold[13*level +: 13];

  always_ff @(posedge datapath_clk) begin
    check_ok_a       <= error_a <= threshold;
    check_ok_b       <= error_b <= threshold;
    check_ok_cross   <= error_cross <= threshold;
    check_a_first    <= error_a <= error_b;
    check_difference <= difference_error;
    check_saturated  <= saturated_error;
  end

endmodule
