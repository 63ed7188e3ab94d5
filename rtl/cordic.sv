// -----------------------------------------------------------------------------
// cordic.sv : vectoring CORDIC for phase and amplitude
// -----------------------------------------------------------------------------

module cordic (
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
  localparam int ITERATIONS           = 14;
  localparam int ITERATIONS_PER_STAGE = 2;
  localparam int ROTATE_STAGES        = ITERATIONS / ITERATIONS_PER_STAGE;
  localparam int LATENCY              = ROTATE_STAGES + 1;
  localparam int WIDTH                = 18;
  localparam int X_WIDTH              = 17;
  localparam int ANGLE_WIDTH          = 20;
  localparam int GAIN                 = 39797;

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

  localparam logic [ANGLE_WIDTH-1:0] ANGLE_BASE = angle_base();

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
  // Rotation stages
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

  logic                    flip;
  logic                    down;
  logic signed [13:0]      x_sum;
  logic signed [13:0]      y_sum;
  logic signed [WIDTH-1:0] x_one;
  logic signed [WIDTH-1:0] y_one;

  always_comb begin
    flip = fill_i[11];
    down = flip ? fill_q[11] || fill_q == '0 : !fill_q[11];
    x_sum = signed_sum(fill_i, flip, fill_q, flip ^ !down);
    y_sum = signed_sum(fill_q, flip, fill_i, flip ^ down);
    x_one = WIDTH'(x_sum) <<< 4;
    y_one = WIDTH'(y_sum) <<< 4;
  end

  // Bit i of a direction word is set where iteration i added its angle.
  for (genvar s = 1; s <= ROTATE_STAGES; s++) begin : g_rotate
    localparam int FIRST      = s == 1 ? 1 : (s - 1) * ITERATIONS_PER_STAGE;
    localparam int NEXT       = s * ITERATIONS_PER_STAGE;
    localparam int Y_OUT_BITS = Y_BITS[NEXT-1];
    localparam int X_DROPPED  = s == 1 ? 3 : 0;
    localparam int Y_DROPPED  = s == 1 ? 4 : 0;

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
      assign x_in = x_one;
      assign y_in = y_one;
      assign direction_in = down;
      assign flip_in = flip;
    end else if (s == 2) begin : g_second
      assign x_in = WIDTH'({g_rotate[1].x_register, 3'b000});
      assign y_in = WIDTH'($signed({g_rotate[1].g_y.y_register, g_rotate[1].x_register[0], 3'b000}));
      assign direction_in = g_rotate[1].direction_register;
      assign flip_in = g_rotate[1].flip_register;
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
  // Gain correction and phase
  // ---------------------------------------------------------------------------

  logic [31:0]            gain_product;
  logic [ANGLE_WIDTH-1:0] angle;

  assign gain_product = 32'(g_rotate[ROTATE_STAGES].x_register) * 32'(GAIN) + 32'(1 << 19);

  always_comb begin
    angle = ANGLE_BASE;
    if (g_rotate[ROTATE_STAGES].flip_register)
      angle = angle + ANGLE_WIDTH'(20'h80000);
    for (int i = 0; i < ITERATIONS; i++)
      if (g_rotate[ROTATE_STAGES].direction_register[i])
        angle = angle + (ANGLE[i] << 1);
  end

  always_ff @(posedge datapath_clock) begin
    cordic_phase <= angle[19:4];
    cordic_amp <= gain_product[31:20];
    cordic_conf <= conf_stage[LATENCY-1];
    cordic_class <= class_stage[LATENCY-1];
  end

endmodule
