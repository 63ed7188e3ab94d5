// -----------------------------------------------------------------------------
// fill.sv : confidence-weighted fill over the line-buffer window
// -----------------------------------------------------------------------------

module fill
  import ventoux_pkg::*;
(
  input  logic            clk,
  input  logic            core_clk,
  input  logic            reset_n,
  input  logic            scan_en,
  input  logic [7:0]      cfg_conf_floor,
  input  logic            win_valid,
  input  logic            win_valid_early,
  input  logic            win_first,
  input  logic [5*32-1:0] win_words,
  input  logic [7:0]      win_centre_conf,
  input  logic [1:0]      win_class,
  output logic            fill_valid,
  output logic            fill_valid_early,
  output logic [11:0]     fill_i,
  output logic [11:0]     fill_q,
  output logic [7:0]      fill_conf,
  output logic [1:0]      fill_class,
  output logic            core_wake,
  output logic            core_gates_open
);

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int NEIGHBOURS       = 5 * FILL_WIDTH - 1;
  localparam int PRODUCT_WIDTH    = 19;
  localparam int OUTER_WIDTH      = 21;
  localparam int COLUMN_WIDTH     = 22;
  localparam int SUM_WIDTH        = $clog2(2048 * 128 * NEIGHBOURS) + 1;
  localparam int WEIGHT_SUM_WIDTH = $clog2(128 * NEIGHBOURS + 1);
  localparam int NUMERATOR_WIDTH  = $clog2(4097 * 64 * NEIGHBOURS + 1);
  localparam int QUOTIENT_WIDTH   = 12;
  localparam int HIGH_WIDTH       = NUMERATOR_WIDTH - QUOTIENT_WIDTH;
  localparam int STEPS_PER_STAGE  = 2;
  localparam int DIVIDE_STAGES    = QUOTIENT_WIDTH / STEPS_PER_STAGE;
  localparam int CENTRE_DELAY     = H + 2;
  localparam int LATENCY          = DIVIDE_STAGES + 4;

  if (LATENCY != FILL_LATENCY) begin : g_latency_check
    $error("fill: the pipeline has %0d stages but FILL_LATENCY is %0d", LATENCY, FILL_LATENCY);
  end

  // ---------------------------------------------------------------------------
  // Arithmetic helpers
  // ---------------------------------------------------------------------------

  // weight is one-hot or zero, so the product is a selected shift
  function automatic logic signed [PRODUCT_WIDTH-1:0] weigh(input logic [11:0] value,
                                                            input logic [7:0]  weight);
    logic signed [PRODUCT_WIDTH-1:0] extended;
    extended = PRODUCT_WIDTH'($signed(value));
    weigh = '0;
    for (int k = 0; k < 8; k++)
      weigh = weigh | ({PRODUCT_WIDTH{weight[k]}} & (extended <<< k));
  endfunction

  // The rounded quotient (2|S| + W) div 2W equals (|S| + W div 2) div W,
  // which needs no doubling. |S| + W div 2 is one adder with a conditional
  // inversion.
  function automatic logic [NUMERATOR_WIDTH-1:0] rounding_numerator(
      input logic signed [SUM_WIDTH-1:0] dividend,
      input logic [WEIGHT_SUM_WIDTH-1:0] divisor);
    logic                       negative;
    logic [NUMERATOR_WIDTH-1:0] inverted;
    negative = dividend[SUM_WIDTH-1];
    inverted = NUMERATOR_WIDTH'(dividend) ^ {NUMERATOR_WIDTH{negative}};
    rounding_numerator = inverted + NUMERATOR_WIDTH'(divisor >> 1) + NUMERATOR_WIDTH'(negative);
  endfunction

  // one restoring step: shift in the next numerator bit, subtract if it fits
  function automatic logic [WEIGHT_SUM_WIDTH+QUOTIENT_WIDTH-1:0] divide_step(
      input logic [WEIGHT_SUM_WIDTH-1:0] remainder,
      input logic [QUOTIENT_WIDTH-1:0]   bits,
      input logic [WEIGHT_SUM_WIDTH-1:0] divisor);
    logic [WEIGHT_SUM_WIDTH:0]   trial;
    logic [WEIGHT_SUM_WIDTH+1:0] difference;
    logic                        fits;
    trial = {remainder, bits[QUOTIENT_WIDTH-1]};
    difference = {1'b0, trial} - {2'b00, divisor};
    fits = !difference[WEIGHT_SUM_WIDTH+1];
    if (fits)
      divide_step = {difference[WEIGHT_SUM_WIDTH-1:0], bits[QUOTIENT_WIDTH-2:0], 1'b1};
    else
      divide_step = {trial[WEIGHT_SUM_WIDTH-1:0], bits[QUOTIENT_WIDTH-2:0], 1'b0};
  endfunction

  // ---------------------------------------------------------------------------
  // Address count and valid pipeline
  // ---------------------------------------------------------------------------

  logic [7:0]         next_address;
  logic [7:0]         address;
  logic               centre_valid;
  logic [LATENCY:1]   valid_pipe;
  logic               datapath_enable;
  logic               datapath_clock;

  assign address = win_first ? 8'd0 : next_address;
  assign centre_valid = win_valid && address >= 8'(2 * H) && address < 8'(2 * H + COLUMNS);

  // The count and the valid bits change only while a window word or a
  // centre is in flight, and in reset.
  logic valid_open_next;
  logic valid_open_q;
  logic valid_clk;

  assign valid_open_next = win_valid_early | win_valid | (|valid_pipe);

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
      next_address <= '0;
      valid_pipe <= '0;
    end else begin
      if (win_valid)
        next_address <= address + 8'd1;
      valid_pipe <= {valid_pipe[LATENCY-1:1], centre_valid};
    end
  end

  assign fill_valid       = valid_pipe[LATENCY];
  assign fill_valid_early = valid_pipe[LATENCY-1];

  // datapath registers load only while a word or a centre is in flight
  assign datapath_enable = win_valid | (|valid_pipe[LATENCY-1:1]);

  assign core_wake       = valid_open_next;
  assign core_gates_open = valid_open_q | ~reset_n | datapath_enable;

  clock_gate u_clock_gate (
    .clk       (core_clk),
    .enable    (datapath_enable),
    .scan_en   (scan_en),
    .gated_clk (datapath_clock)
  );

  // ---------------------------------------------------------------------------
  // Weights and products
  // ---------------------------------------------------------------------------

  // The window words carry each row's weight in place of its confidence.
  logic [7:0]                      row_weight [5];
  logic signed [PRODUCT_WIDTH-1:0] row_i      [5];
  logic signed [PRODUCT_WIDTH-1:0] row_q      [5];

  always_comb begin
    for (int row = 0; row < 5; row++) begin
      row_weight[row] = win_words[32*row+24 +: 8];
      row_i[row] = weigh(win_words[32*row +: 12], row_weight[row]);
      row_q[row] = weigh(win_words[32*row+12 +: 12], row_weight[row]);
    end
  end

  // ---------------------------------------------------------------------------
  // Column sums and the window of columns
  // ---------------------------------------------------------------------------

  // Position 0 holds the newest column and position FILL_WIDTH-1 the oldest.
  // The outer sums leave out the middle row and are kept up to the centre.
  logic [9:0]                     column_weight [FILL_WIDTH];
  logic signed [COLUMN_WIDTH-1:0] column_i      [FILL_WIDTH];
  logic signed [COLUMN_WIDTH-1:0] column_q      [FILL_WIDTH];
  logic [9:0]                     outer_weight  [H+1];
  logic signed [OUTER_WIDTH-1:0]  outer_i       [H+1];
  logic signed [OUTER_WIDTH-1:0]  outer_q       [H+1];

  always_ff @(posedge datapath_clock) begin
    column_weight[0] <= 10'(row_weight[0]) + 10'(row_weight[1]) + 10'(row_weight[2])
                      + 10'(row_weight[3]) + 10'(row_weight[4]);
    column_i[0] <= COLUMN_WIDTH'(row_i[0]) + COLUMN_WIDTH'(row_i[1]) + COLUMN_WIDTH'(row_i[2])
                 + COLUMN_WIDTH'(row_i[3]) + COLUMN_WIDTH'(row_i[4]);
    column_q[0] <= COLUMN_WIDTH'(row_q[0]) + COLUMN_WIDTH'(row_q[1]) + COLUMN_WIDTH'(row_q[2])
                 + COLUMN_WIDTH'(row_q[3]) + COLUMN_WIDTH'(row_q[4]);
    outer_weight[0] <= 10'(row_weight[0]) + 10'(row_weight[1]) + 10'(row_weight[3])
                     + 10'(row_weight[4]);
    outer_i[0] <= OUTER_WIDTH'(row_i[0]) + OUTER_WIDTH'(row_i[1]) + OUTER_WIDTH'(row_i[3])
                + OUTER_WIDTH'(row_i[4]);
    outer_q[0] <= OUTER_WIDTH'(row_q[0]) + OUTER_WIDTH'(row_q[1]) + OUTER_WIDTH'(row_q[3])
                + OUTER_WIDTH'(row_q[4]);
    for (int j = 1; j < FILL_WIDTH; j++) begin
      column_weight[j] <= column_weight[j-1];
      column_i[j] <= column_i[j-1];
      column_q[j] <= column_q[j-1];
    end
    for (int j = 1; j <= H; j++) begin
      outer_weight[j] <= outer_weight[j-1];
      outer_i[j] <= outer_i[j-1];
      outer_q[j] <= outer_q[j-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Window sums
  // ---------------------------------------------------------------------------

  logic [WEIGHT_SUM_WIDTH-1:0] weight_sum_next;
  logic signed [SUM_WIDTH-1:0] sum_i_next;
  logic signed [SUM_WIDTH-1:0] sum_q_next;
  logic [WEIGHT_SUM_WIDTH-1:0] weight_sum;
  logic signed [SUM_WIDTH-1:0] sum_i;
  logic signed [SUM_WIDTH-1:0] sum_q;

  always_comb begin
    weight_sum_next = '0;
    sum_i_next = '0;
    sum_q_next = '0;
    for (int j = 0; j < FILL_WIDTH; j++) begin
      if (j == H) begin
        weight_sum_next = weight_sum_next + WEIGHT_SUM_WIDTH'(outer_weight[H]);
        sum_i_next = sum_i_next + SUM_WIDTH'(outer_i[H]);
        sum_q_next = sum_q_next + SUM_WIDTH'(outer_q[H]);
      end else begin
        weight_sum_next = weight_sum_next + WEIGHT_SUM_WIDTH'(column_weight[j]);
        sum_i_next = sum_i_next + SUM_WIDTH'(column_i[j]);
        sum_q_next = sum_q_next + SUM_WIDTH'(column_q[j]);
      end
    end
  end

  always_ff @(posedge datapath_clock) begin
    weight_sum <= weight_sum_next;
    sum_i <= sum_i_next;
    sum_q <= sum_q_next;
  end

  // ---------------------------------------------------------------------------
  // Centre delay
  // ---------------------------------------------------------------------------

  // The centre is the middle row of address c+H, which arrives H cycles
  // before the last column of its window. The floor is compared a stage
  // early to keep it off the numerator path.
  logic [31:0] centre_word  [1:CENTRE_DELAY];
  logic [1:0]  centre_class [1:CENTRE_DELAY];
  logic        below_floor;

  always_ff @(posedge datapath_clock) begin
    centre_word[1] <= {win_centre_conf, win_words[64 +: 24]};
    centre_class[1] <= win_class;
    for (int k = 2; k <= CENTRE_DELAY; k++) begin
      centre_word[k] <= centre_word[k-1];
      centre_class[k] <= centre_class[k-1];
    end
    below_floor <= centre_word[CENTRE_DELAY-1][31:24] < cfg_conf_floor;
  end

  // ---------------------------------------------------------------------------
  // Fill decision and numerators
  // ---------------------------------------------------------------------------

  logic [7:0]                  centre_conf;
  logic                        filled;
  logic [WEIGHT_SUM_WIDTH-1:0] divisor_next;
  logic signed [SUM_WIDTH-1:0] dividend_i;
  logic signed [SUM_WIDTH-1:0] dividend_q;
  logic [NUMERATOR_WIDTH-1:0]  numerator_i;
  logic [NUMERATOR_WIDTH-1:0]  numerator_q;
  logic [7:0]                  filled_conf;

  // A pixel that is not filled divides its own value by 1, so the divider
  // returns the centre value and no bypass registers run beside it.
  always_comb begin
    centre_conf = centre_word[CENTRE_DELAY][31:24];
    filled = below_floor && weight_sum != '0;
    divisor_next = filled ? weight_sum : WEIGHT_SUM_WIDTH'(1);
    dividend_i = filled ? sum_i : SUM_WIDTH'($signed(centre_word[CENTRE_DELAY][11:0]));
    dividend_q = filled ? sum_q : SUM_WIDTH'($signed(centre_word[CENTRE_DELAY][23:12]));
    numerator_i = rounding_numerator(dividend_i, divisor_next);
    numerator_q = rounding_numerator(dividend_q, divisor_next);
    filled_conf = (weight_sum >> 2) > 255 ? 8'd255 : 8'(weight_sum >> 2);
  end

  // ---------------------------------------------------------------------------
  // Dividers
  // ---------------------------------------------------------------------------

  // The quotient is below 4096, so the numerator above its low 12 bits is
  // already smaller than the divisor and starts as the remainder. Quotient
  // registers start with the low numerator bits, which shift out at the top
  // while quotient bits shift in at the bottom.
  logic [HIGH_WIDTH-1:0]       numerator_high_i;
  logic [HIGH_WIDTH-1:0]       numerator_high_q;
  logic [WEIGHT_SUM_WIDTH-1:0] divisor      [DIVIDE_STAGES];
  logic [WEIGHT_SUM_WIDTH-1:0] remainder_i  [1:DIVIDE_STAGES-1];
  logic [WEIGHT_SUM_WIDTH-1:0] remainder_q  [1:DIVIDE_STAGES-1];
  logic [QUOTIENT_WIDTH-1:0]   quotient_i   [DIVIDE_STAGES+1];
  logic [QUOTIENT_WIDTH-1:0]   quotient_q   [DIVIDE_STAGES+1];
  logic                        negative_i   [DIVIDE_STAGES+1];
  logic                        negative_q   [DIVIDE_STAGES+1];
  logic [7:0]                  result_conf  [DIVIDE_STAGES+1];
  logic [1:0]                  result_class [DIVIDE_STAGES+1];

  always_ff @(posedge datapath_clock) begin
    divisor[0] <= divisor_next;
    numerator_high_i <= numerator_i[NUMERATOR_WIDTH-1:QUOTIENT_WIDTH];
    numerator_high_q <= numerator_q[NUMERATOR_WIDTH-1:QUOTIENT_WIDTH];
    quotient_i[0] <= numerator_i[QUOTIENT_WIDTH-1:0];
    quotient_q[0] <= numerator_q[QUOTIENT_WIDTH-1:0];
    negative_i[0] <= dividend_i[SUM_WIDTH-1];
    negative_q[0] <= dividend_q[SUM_WIDTH-1];
    result_conf[0] <= filled ? filled_conf : centre_conf;
    result_class[0] <= filled ? CLASS_FILLED : centre_class[CENTRE_DELAY];
  end

  for (genvar s = 1; s <= DIVIDE_STAGES; s++) begin : g_divide
    logic [WEIGHT_SUM_WIDTH-1:0] remainder_in_i;
    logic [WEIGHT_SUM_WIDTH-1:0] remainder_in_q;
    logic [WEIGHT_SUM_WIDTH-1:0] step_remainder_i [STEPS_PER_STAGE+1];
    logic [WEIGHT_SUM_WIDTH-1:0] step_remainder_q [STEPS_PER_STAGE+1];
    logic [QUOTIENT_WIDTH-1:0]   step_quotient_i  [STEPS_PER_STAGE+1];
    logic [QUOTIENT_WIDTH-1:0]   step_quotient_q  [STEPS_PER_STAGE+1];

    if (s == 1) begin : g_first
      assign remainder_in_i = WEIGHT_SUM_WIDTH'(numerator_high_i);
      assign remainder_in_q = WEIGHT_SUM_WIDTH'(numerator_high_q);
    end else begin : g_next
      assign remainder_in_i = remainder_i[s-1];
      assign remainder_in_q = remainder_q[s-1];
    end

    always_comb begin
      step_remainder_i[0] = remainder_in_i;
      step_remainder_q[0] = remainder_in_q;
      step_quotient_i[0] = quotient_i[s-1];
      step_quotient_q[0] = quotient_q[s-1];
      for (int k = 1; k <= STEPS_PER_STAGE; k++) begin
        {step_remainder_i[k], step_quotient_i[k]} = divide_step(step_remainder_i[k-1],
                                                                step_quotient_i[k-1],
                                                                divisor[s-1]);
        {step_remainder_q[k], step_quotient_q[k]} = divide_step(step_remainder_q[k-1],
                                                                step_quotient_q[k-1],
                                                                divisor[s-1]);
      end
    end

    if (s < DIVIDE_STAGES) begin : g_carry
      always_ff @(posedge datapath_clock) begin
        divisor[s] <= divisor[s-1];
        remainder_i[s] <= step_remainder_i[STEPS_PER_STAGE];
        remainder_q[s] <= step_remainder_q[STEPS_PER_STAGE];
      end
    end

    always_ff @(posedge datapath_clock) begin
      quotient_i[s] <= step_quotient_i[STEPS_PER_STAGE];
      quotient_q[s] <= step_quotient_q[STEPS_PER_STAGE];
      negative_i[s] <= negative_i[s-1];
      negative_q[s] <= negative_q[s-1];
      result_conf[s] <= result_conf[s-1];
      result_class[s] <= result_class[s-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Output stage: signs
  // ---------------------------------------------------------------------------

  always_ff @(posedge datapath_clock) begin
    fill_i <= negative_i[DIVIDE_STAGES] ? -quotient_i[DIVIDE_STAGES] : quotient_i[DIVIDE_STAGES];
    fill_q <= negative_q[DIVIDE_STAGES] ? -quotient_q[DIVIDE_STAGES] : quotient_q[DIVIDE_STAGES];
    fill_conf <= result_conf[DIVIDE_STAGES];
    fill_class <= result_class[DIVIDE_STAGES];
  end

endmodule
