// -----------------------------------------------------------------------------
// classifier.sv : pixel class and consistent pair mask
// -----------------------------------------------------------------------------

module classifier
  import ventoux_pkg::*;
(
  input  logic        clk,
  input  logic        core_clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        check_valid,
  input  logic        check_saturated,
  input  logic        check_ok_a,
  input  logic        check_ok_b,
  input  logic        check_ok_cross,
  input  logic        check_a_first,
  input  logic [51:0] check_difference,
  output logic        class_valid,
  output logic [1:0]  class_code,
  output logic [3:0]  class_mask,
  output logic [51:0] class_difference,
  output logic        core_gates_open
);

  // Valid
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      class_valid <= 1'b0;
    end else begin
      class_valid <= check_valid;
    end
  end

  // Datapath clock
  logic datapath_clk;

  assign core_gates_open = check_valid;

  clock_gate gate_datapath (
    .clk       (core_clk),
    .enable    (check_valid),
    .scan_en   (scan_en),
    .gated_clk (datapath_clk)
  );

  // Decision
  logic [1:0] code;
  logic [3:0] mask;

  always_comb begin
    if (check_saturated) begin
      code = CLASS_INVALID;
      mask = 4'b0000;
    end else if (check_ok_a && check_ok_b && check_ok_cross) begin
      code = CLASS_STATIC;
      mask = 4'b1111;
    end else if (check_ok_a && (!check_ok_b || check_a_first)) begin
      code = CLASS_MOVING;
      mask = 4'b0011;
    end else if (check_ok_b) begin
      code = CLASS_MOVING;
      mask = 4'b1100;
    end else begin
      code = CLASS_INVALID;
      mask = 4'b0000;
    end
  end

  always_ff @(posedge datapath_clk) begin
    class_code       <= code;
    class_mask       <= mask;
    class_difference <= check_difference;
  end

endmodule
