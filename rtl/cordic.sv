// -----------------------------------------------------------------------------
// cordic.sv : vectoring CORDIC for phase and amplitude
// -----------------------------------------------------------------------------

module cordic
  import ventoux_pkg::*;
(
  input  logic        clk,
  input  logic        core_clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        fill_valid,
  input  logic        fill_valid_early,
  input  logic [11:0] fill_i,
  input  logic [11:0] fill_q,
  input  logic [7:0]  fill_conf,
  input  logic [1:0]  fill_class,
  output logic        cordic_valid,
  output logic        cordic_valid_early,
  output logic [15:0] cordic_phase,
  output logic [11:0] cordic_amp,
  output logic [7:0]  cordic_conf,
  output logic [1:0]  cordic_class,
  output logic        core_wake,
  output logic        core_gates_open
);

  // ---------------------------------------------------------------------------
  // Sizes and tables
  // ---------------------------------------------------------------------------

  // x and y are scaled by 16. Over all 2^24 inputs x stays within 0 to
  // 76,312 and the amplitude within 2,896, so neither needs saturation.
  localparam int ITERATIONS    = 14;
  localparam int ROTATE_STAGES = 10;
  localparam int LATENCY       = ROTATE_STAGES + 3;
  localparam int WIDTH         = 18;
  localparam int X_WIDTH       = 17;
  localparam int ANGLE_WIDTH   = 20;
  localparam int ANGLE_SPLIT   = 7;
  localparam int GAIN          = 39797;
  localparam int GAIN_SPLIT    = 8;
  localparam int GAIN_HIGH     = GAIN >> GAIN_SPLIT;
  localparam int GAIN_LOW      = GAIN % (1 << GAIN_SPLIT);

  if (LATENCY != CORDIC_LATENCY) begin : g_latency_check
    $error("cordic: the pipeline has %0d stages but CORDIC_LATENCY is %0d", LATENCY, CORDIC_LATENCY);
  end

  // Rotation stage s runs iterations STAGE_END[s-1] to STAGE_END[s] - 1.
  // Iterations 1 to 7 take a stage each and the later, narrower ones two.
  localparam int STAGE_END [ROTATE_STAGES+1] = '{1, 2, 3, 4, 5, 6, 7, 8, 10, 12, 14};

  localparam logic [ANGLE_WIDTH-1:0] ANGLE [ITERATIONS] = '{
    20'd131072, 20'd77376, 20'd40884, 20'd20753, 20'd10417, 20'd5213, 20'd2607,
    20'd1304,   20'd652,   20'd326,   20'd163,   20'd81,    20'd41,   20'd20
  };

  // Bits that y needs after each iteration, from its exact range over all
  // inputs (for example -32,768 to 32,752 after iteration 0). Cutting y to
  // them narrows the later adders and registers and changes no result.
  localparam int Y_BITS [ITERATIONS] = '{16, 16, 15, 14, 14, 13, 12, 11, 10, 9, 8, 7, 6, 5};

  // The angle is not accumulated. Each iteration only chooses +A or -A, so
  // z + 8 = (flip ? 2^19 : 0) + 8 - sum(A) + sum over taken directions of 2A.
  function automatic logic [ANGLE_WIDTH-1:0] angle_base();
    angle_base = ANGLE_WIDTH'(8);
    for (int i = 0; i < ITERATIONS; i++)
      angle_base = angle_base - ANGLE[i];
  endfunction

  function automatic int angle_span(input int first, input int last);
    angle_span = 0;
    for (int i = first; i <= last; i++)
      angle_span = angle_span + 2 * int'(ANGLE[i]);
  endfunction

  localparam logic [ANGLE_WIDTH-1:0] ANGLE_BASE   = angle_base();
  localparam int                     SECOND_WIDTH = $clog2(angle_span(ANGLE_SPLIT, ITERATIONS - 1) + 1);

  // ---------------------------------------------------------------------------
  // Valid pipeline and clock gate
  // ---------------------------------------------------------------------------

  logic [LATENCY:1] valid_pipe;
  logic             datapath_enable;
  logic             datapath_clock;

  logic valid_open_next;
  logic valid_open_q;
  logic valid_clk;

  assign valid_open_next = fill_valid_early | fill_valid | (|valid_pipe);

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
    if (!reset_n)
      valid_pipe <= '0;
    else
      valid_pipe <= {valid_pipe[LATENCY-1:1], fill_valid};
  end

  assign cordic_valid       = valid_pipe[LATENCY];
  assign cordic_valid_early = valid_pipe[LATENCY-1];

  assign datapath_enable = fill_valid | (|valid_pipe[LATENCY-1:1]);

  assign core_wake       = valid_open_next;
  assign core_gates_open = valid_open_q | ~reset_n | datapath_enable;

  clock_gate u_clock_gate (
    .clk       (core_clk),
    .enable    (datapath_enable),
    .scan_en   (scan_en),
    .gated_clk (datapath_clock)
  );

  // ---------------------------------------------------------------------------
  // Pre-rotation
  // ---------------------------------------------------------------------------

  logic [7:0] conf_stage  [1:LATENCY-1];
  logic [1:0] class_stage [1:LATENCY-1];

  // Iteration 0 is folded into the quadrant pre-rotation. With x0 = |I|,
  // the step gives x1 = x0 + |y0| and y1 = y0 -/+ x0, so each is one sum of
  // I and Q with chosen signs and no separate negation.
  function automatic logic signed [13:0] signed_sum(input logic [11:0] a, input logic negate_a,
                                                    input logic [11:0] b, input logic negate_b);
    signed_sum = (14'($signed(a)) ^ {14{negate_a}}) + (14'($signed(b)) ^ {14{negate_b}})
               + 14'(negate_a) + 14'(negate_b);
  endfunction

  logic               flip;
  logic               down;
  logic signed [13:0] x_sum;
  logic signed [13:0] y_sum;

  always_comb begin
    flip = fill_i[11];
    down = flip ? fill_q[11] || fill_q == '0 : !fill_q[11];
    x_sum = signed_sum(fill_i, flip, fill_q, flip ^ !down);
    y_sum = signed_sum(fill_q, flip, fill_i, flip ^ down);
  end

  // x_sum lies within 0 to 4,096 and y_sum within -2,048 to 2,047.
  logic [12:0]        x_start;
  logic signed [11:0] y_start;
  logic               flip_start;
  logic               down_start;

  always_ff @(posedge datapath_clock) begin
    x_start <= x_sum[12:0];
    y_start <= y_sum[11:0];
    flip_start <= flip;
    down_start <= down;
  end

  // ---------------------------------------------------------------------------
  // Rotation stages
  // ---------------------------------------------------------------------------

  // Bit i of a direction word is set where iteration i added its angle.
  for (genvar s = 1; s <= ROTATE_STAGES; s++) begin : g_rotate
    localparam int FIRST      = STAGE_END[s-1];
    localparam int NEXT       = STAGE_END[s];
    localparam int Y_OUT_BITS = Y_BITS[NEXT-1];
    localparam int X_DROPPED  = s == 1 ? 3 : s == 2 ? 1 : 0;
    localparam int Y_DROPPED  = s == 1 ? 4 : s == 2 ? 1 : 0;

    logic signed [WIDTH-1:0]      x_in;
    logic signed [WIDTH-1:0]      y_in;
    logic [FIRST-1:0]             direction_in;
    logic                         flip_in;
    logic signed [WIDTH-1:0]      x_out;
    logic signed [WIDTH-1:0]      y_out;
    logic [NEXT-1:0]              direction_out;
    logic [X_WIDTH-X_DROPPED-1:0] x_register;
    logic [NEXT-1:0]              direction_register;
    logic                         flip_register;

    if (s == 1) begin : g_start
      assign x_in = WIDTH'(x_start) <<< 4;
      assign y_in = WIDTH'(y_start) <<< 4;
      assign direction_in = down_start;
      assign flip_in = flip_start;
    end else if (s == 2) begin : g_second
      assign x_in = WIDTH'({g_rotate[1].x_register, 3'b000});
      assign y_in = WIDTH'($signed({g_rotate[1].g_y.y_register, g_rotate[1].x_register[0], 3'b000}));
      assign direction_in = g_rotate[1].direction_register;
      assign flip_in = g_rotate[1].flip_register;
    end else if (s == 3) begin : g_third
      assign x_in = WIDTH'({g_rotate[2].x_register, 1'b0});
      assign y_in = WIDTH'($signed({g_rotate[2].g_y.y_register, 1'b0}));
      assign direction_in = g_rotate[2].direction_register;
      assign flip_in = g_rotate[2].flip_register;
    end else begin : g_chain
      assign x_in = WIDTH'(g_rotate[s-1].x_register);
      assign y_in = WIDTH'(g_rotate[s-1].g_y.y_register);
      assign direction_in = g_rotate[s-1].direction_register;
      assign flip_in = g_rotate[s-1].flip_register;
    end

    always_comb begin
      logic signed [WIDTH-1:0] x_before;
      x_out = x_in;
      y_out = y_in;
      direction_out[FIRST-1:0] = direction_in;
      for (int i = FIRST; i < NEXT; i++) begin
        x_before = x_out;
        direction_out[i] = !y_out[WIDTH-1];
        if (!y_out[WIDTH-1]) begin
          x_out = x_out + (y_out >>> i);
          y_out = y_out - (x_before >>> i);
        end else begin
          x_out = x_out - (y_out >>> i);
          y_out = y_out + (x_before >>> i);
        end
        y_out = (y_out <<< (WIDTH - Y_BITS[i])) >>> (WIDTH - Y_BITS[i]);
      end
    end

    // Stage 1 results are multiples of 8, and bit 3 of y equals bit 3 of x
    // (x1 and y1 are both sums of I and Q), so those bits are not kept.
    // Stage 2 shifts them by 2 alone, so its results are even.
    always_ff @(posedge datapath_clock) begin
      x_register <= x_out[X_WIDTH-1:X_DROPPED];
      direction_register <= direction_out;
      flip_register <= flip_in;
    end

    if (s < ROTATE_STAGES) begin : g_y
      logic signed [Y_OUT_BITS-Y_DROPPED-1:0] y_register;

      always_ff @(posedge datapath_clock)
        y_register <= y_out[Y_OUT_BITS-1:Y_DROPPED];
    end
  end

  always_ff @(posedge datapath_clock) begin
    conf_stage[1] <= fill_conf;
    class_stage[1] <= fill_class;
    for (int k = 2; k < LATENCY; k++) begin
      conf_stage[k] <= conf_stage[k-1];
      class_stage[k] <= class_stage[k-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Partial angles and gain products
  // ---------------------------------------------------------------------------

  // The angle is summed in two halves of the direction word, and x times
  // the gain as x times its high and low bytes. Only bits 8 and up of the
  // low product reach the amplitude. Bit 0 of the first half is always 1
  // (ANGLE_BASE is odd and every other term even) and of the second always
  // 0, so neither is kept and no carry leaves bit 0.
  logic [X_WIDTH-1:0]      x_last;
  logic [ITERATIONS-1:0]   direction_last;
  logic [ANGLE_WIDTH-1:0]  angle_first_next;
  logic [SECOND_WIDTH-1:0] angle_second_next;
  logic [23:0]             gain_high_next;
  logic [23:0]             gain_low_next;

  assign x_last = g_rotate[ROTATE_STAGES].x_register;
  assign direction_last = g_rotate[ROTATE_STAGES].direction_register;

  always_comb begin
    angle_first_next = ANGLE_BASE;
    if (g_rotate[ROTATE_STAGES].flip_register)
      angle_first_next = angle_first_next + ANGLE_WIDTH'(20'h80000);
    for (int i = 0; i < ANGLE_SPLIT; i++)
      if (direction_last[i])
        angle_first_next = angle_first_next + (ANGLE[i] << 1);
    angle_second_next = '0;
    for (int i = ANGLE_SPLIT; i < ITERATIONS; i++)
      if (direction_last[i])
        angle_second_next = angle_second_next + SECOND_WIDTH'(ANGLE[i] << 1);
    gain_high_next = 24'(x_last) * 24'(GAIN_HIGH);
    gain_low_next = 24'(x_last) * 24'(GAIN_LOW) + 24'(1 << 19);
  end

  logic [ANGLE_WIDTH-1:1]  angle_first;
  logic [SECOND_WIDTH-1:1] angle_second;
  logic [23:0]             gain_high;
  logic [23-GAIN_SPLIT:0]  gain_low;

  always_ff @(posedge datapath_clock) begin
    angle_first <= angle_first_next[ANGLE_WIDTH-1:1];
    angle_second <= angle_second_next[SECOND_WIDTH-1:1];
    gain_high <= gain_high_next;
    gain_low <= gain_low_next[23:GAIN_SPLIT];
  end

  // ---------------------------------------------------------------------------
  // Phase and amplitude
  // ---------------------------------------------------------------------------

  logic [ANGLE_WIDTH-1:1] angle;
  logic [23:0]            gain_product;

  assign angle = angle_first + (ANGLE_WIDTH-1)'(angle_second);
  assign gain_product = gain_high + 24'(gain_low);

  always_ff @(posedge datapath_clock) begin
    cordic_phase <= angle[19:4];
    cordic_amp <= gain_product[23:12];
    cordic_conf <= conf_stage[LATENCY-1];
    cordic_class <= class_stage[LATENCY-1];
  end

endmodule
