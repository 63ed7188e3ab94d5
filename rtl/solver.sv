// -----------------------------------------------------------------------------
// solver.sv : weighted I and Q from consistent pairs
// -----------------------------------------------------------------------------

module solver
  import ventoux_pkg::*;
(
  input  logic        clk,
  input  logic        core_clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        class_valid_early,
  input  logic        class_valid,
  input  logic [1:0]  class_code,
  input  logic [3:0]  class_mask,
  input  logic [51:0] class_difference,
  input  logic [15:0] cfg_pair_weight,
  output logic        solved_valid,
  output logic        solved_valid_early,
  output logic [31:0] solved_word,
  output logic [1:0]  solved_class,
  output logic        core_wake,
  output logic        core_gates_open
);

  // Two quotient bits per divider stage, twelve in all
  localparam int DIVIDE_STAGES = 6;
  localparam int DIVIDE_STEPS  = 2;

  // -------------------------------------------------------------------------
  // Valid pipeline
  // -------------------------------------------------------------------------
  logic                     valid_product;
  logic                     valid_numerator;
  logic                     valid_dividend;
  logic [DIVIDE_STAGES:1]   valid_divide;

  logic valid_open_next;
  logic valid_open_q;
  logic valid_clk;

  assign valid_open_next = class_valid_early | class_valid | valid_product | valid_numerator
                         | valid_dividend | (|valid_divide) | solved_valid;

  always_ff @(posedge clk) begin
    valid_open_q <= valid_open_next;
  end

  clock_gate u_valid_gate (
    .clk       (core_clk),
    .enable    (valid_open_q | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (!reset_n) begin
      valid_product   <= 1'b0;
      valid_numerator <= 1'b0;
      valid_dividend  <= 1'b0;
      valid_divide    <= '0;
      solved_valid    <= 1'b0;
    end else begin
      valid_product   <= class_valid;
      valid_numerator <= valid_product;
      valid_dividend  <= valid_numerator;
      valid_divide    <= {valid_divide[DIVIDE_STAGES-1:1], valid_dividend};
      solved_valid    <= valid_divide[DIVIDE_STAGES];
    end
  end

  assign solved_valid_early = valid_divide[DIVIDE_STAGES];

  // -------------------------------------------------------------------------
  // Datapath clocks by stage group
  // -------------------------------------------------------------------------
  logic front_clk;
  logic divide_clk;
  logic output_clk;

  // The valid open term also leads every datapath enable by one edge.
  assign core_wake       = valid_open_next;
  assign core_gates_open = valid_open_q | ~reset_n | class_valid | valid_product | valid_numerator
                         | valid_dividend | (|valid_divide);

  clock_gate gate_front (
    .clk       (core_clk),
    .enable    (class_valid | valid_product | valid_numerator),
    .scan_en   (scan_en),
    .gated_clk (front_clk)
  );

  clock_gate gate_divide (
    .clk       (core_clk),
    .enable    (valid_dividend | (|valid_divide[DIVIDE_STAGES-1:1])),
    .scan_en   (scan_en),
    .gated_clk (divide_clk)
  );

  clock_gate gate_output (
    .clk       (core_clk),
    .enable    (valid_divide[DIVIDE_STAGES]),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  // -------------------------------------------------------------------------
  // Stage 5: weighted pair differences in two parts
  // -------------------------------------------------------------------------
  // The weight is field + 1, so w d = d + f d. The low part takes field bits 0
  // and 1, the high part bits 2 and 3 and is scaled by 4 in the numerator.
  logic signed [12:0] difference [4];
  logic        [3:0]  field      [4];
  logic        [4:0]  weight     [4];
  logic signed [14:0] low        [4];
  logic signed [14:0] high       [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      difference[p] = class_difference[13*p +: 13];
      field[p]      = cfg_pair_weight[4*p +: 4];
      weight[p]     = class_mask[p] ? {1'b0, field[p]} + 5'd1 : 5'd0;
      low[p]        = 15'(difference[p])
                    + (field[p][0] ? 15'(difference[p]) : 15'sd0)
                    + (field[p][1] ? 15'(difference[p]) <<< 1 : 15'sd0);
      high[p]       = (field[p][2] ? 15'(difference[p]) : 15'sd0)
                    + (field[p][3] ? 15'(difference[p]) <<< 1 : 15'sd0);
    end
  end

  // Channel 0 is I (pairs 0 and 2), channel 1 is Q (pairs 1 and 3)
  logic signed [14:0] product_low        [4];
  logic signed [14:0] product_high       [4];
  logic        [5:0]  weight_sum_product [2];
  logic        [1:0]  code_product;

  always_ff @(posedge front_clk) begin
    for (int p = 0; p < 4; p++) begin
      product_low[p]  <= class_mask[p] ? low[p] : 15'sd0;
      product_high[p] <= class_mask[p] ? high[p] : 15'sd0;
    end
    for (int c = 0; c < 2; c++) begin
      weight_sum_product[c] <= {1'b0, weight[c]} + {1'b0, weight[c+2]};
    end
    code_product <= class_code;
  end

  // -------------------------------------------------------------------------
  // Stage 6: numerators
  // -------------------------------------------------------------------------
  logic signed [17:0] numerator [2];
  logic        [5:0]  weight_sum_numerator [2];
  logic        [1:0]  code_numerator;

  always_ff @(posedge front_clk) begin
    for (int c = 0; c < 2; c++) begin
      numerator[c]            <= 18'(product_low[c]) + (18'(product_high[c]) <<< 2)
                               + 18'(product_low[c+2]) + (18'(product_high[c+2]) <<< 2);
      weight_sum_numerator[c] <= weight_sum_product[c];
    end
    code_numerator <= code_product;
  end

  // -------------------------------------------------------------------------
  // Stage 7: dividend |num| + den
  // -------------------------------------------------------------------------
  // Each divider stage holds the partial remainder and a shift word. The shift
  // word starts as the low dividend bits and fills with quotient bits.
  // Packed, since stage 0 and the divider stages sit on different gated clocks
  logic [0:DIVIDE_STAGES][1:0][5:0]  remainder;
  logic [0:DIVIDE_STAGES][1:0][11:0] shift;
  logic [0:DIVIDE_STAGES][1:0][5:0]  weight_sum;
  logic [0:DIVIDE_STAGES][1:0]       negative;
  logic [0:DIVIDE_STAGES][1:0]       code;

  logic [17:0] dividend [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      dividend[c] = (numerator[c] ^ {18{numerator[c][17]}})
                  + {12'd0, weight_sum_numerator[c]}
                  + {17'd0, numerator[c][17]};
    end
  end

  always_ff @(posedge front_clk) begin
    for (int c = 0; c < 2; c++) begin
      remainder[0][c]  <= dividend[c][17:12];
      shift[0][c]      <= dividend[c][11:0];
      weight_sum[0][c] <= weight_sum_numerator[c];
      negative[0][c]   <= numerator[c][17];
    end
    code[0] <= code_numerator;
  end

  // -------------------------------------------------------------------------
  // Stages 8 to 13: restoring division by 2 den
  // -------------------------------------------------------------------------
  // The dividend is at most 4096 den, so the quotient fits in 12 bits and
  // each partial remainder stays below 2 den.
  function automatic logic [17:0] divide_steps(input logic [5:0]  remainder_in,
                                               input logic [11:0] shift_in,
                                               input logic [5:0]  weight_sum_in);
    logic [5:0]  remainder_next;
    logic [11:0] shift_next;
    logic [6:0]  partial;
    logic [7:0]  trial;

    remainder_next = remainder_in;
    shift_next     = shift_in;
    for (int i = 0; i < DIVIDE_STEPS; i++) begin
      partial        = {remainder_next, shift_next[11]};
      trial          = {1'b0, partial} - {1'b0, weight_sum_in, 1'b0};
      remainder_next = trial[7] ? partial[5:0] : trial[5:0];
      shift_next     = {shift_next[10:0], ~trial[7]};
    end
    return {remainder_next, shift_next};
  endfunction

  for (genvar j = 1; j <= DIVIDE_STAGES; j++) begin : g_divide
    always_ff @(posedge divide_clk) begin
      for (int c = 0; c < 2; c++) begin
        {remainder[j][c], shift[j][c]} <= divide_steps(remainder[j-1][c], shift[j-1][c],
                                                       weight_sum[j-1][c]);
        weight_sum[j][c] <= weight_sum[j-1][c];
        negative[j][c]   <= negative[j-1][c];
      end
      code[j] <= code[j-1];
    end
  end

  // -------------------------------------------------------------------------
  // Stage 14: sign, saturation, confidence
  // -------------------------------------------------------------------------
  logic [11:0] magnitude [2];
  logic [11:0] value     [2];
  logic [11:0] absolute  [2];
  logic [12:0] absolute_sum;
  logic [7:0]  confidence;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      magnitude[c] = shift[DIVIDE_STAGES][c];
      if (weight_sum[DIVIDE_STAGES][c] == 6'd0) begin
        value[c]    = 12'd0;
        absolute[c] = 12'd0;
      end else if (magnitude[c][11]) begin
        value[c]    = negative[DIVIDE_STAGES][c] ? 12'h800 : 12'h7ff;
        absolute[c] = negative[DIVIDE_STAGES][c] ? 12'd2048 : 12'd2047;
      end else begin
        value[c]    = negative[DIVIDE_STAGES][c] ? -magnitude[c] : magnitude[c];
        absolute[c] = magnitude[c];
      end
    end

    absolute_sum = {1'b0, absolute[0]} + {1'b0, absolute[1]};

    case (code[DIVIDE_STAGES])
      CLASS_STATIC: confidence = (|absolute_sum[12:10]) ? 8'd255 : absolute_sum[9:2];
      CLASS_MOVING: confidence = (|absolute_sum[12:11]) ? 8'd255 : absolute_sum[10:3];
      default:      confidence = 8'd0;
    endcase
  end

  always_ff @(posedge output_clk) begin
    solved_word  <= {confidence, value[1], value[0]};
    solved_class <= code[DIVIDE_STAGES];
  end

endmodule
