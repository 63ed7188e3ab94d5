// -----------------------------------------------------------------------------
// class_store.sv : pixel class of the last three rows
// -----------------------------------------------------------------------------

module class_store
  import ventoux_pkg::*;
(
  input  logic       core_clk,
  input  logic       scan_en,

  // own row, one column a cycle
  input  logic       write_enable,
  input  logic [1:0] write_slot,
  input  logic [1:0] write_class,

  // centre row, one column a cycle
  input  logic       read_enable,
  input  logic [1:0] read_slot,
  output logic [1:0] read_class,
  output logic       core_gates_open
);

  // Each row is a shift register on its own gated clock. A write and a read
  // of one row may overlap only when the write starts no earlier than the
  // read, which the line schedule gives for every period of MIN_LINE or more.
  logic [1:0] head [3];
  logic [2:0] row_shift;

  assign core_gates_open = |row_shift;

  for (genvar slot = 0; slot < 3; slot++) begin : gen_row
    logic                 shift;
    logic                 row_clk;
    logic [COLUMNS*2-1:0] row_q;

    assign shift = (write_enable && (write_slot == 2'(slot))) ||
                   (read_enable && (read_slot == 2'(slot)));

    assign row_shift[slot] = shift;

    clock_gate u_gate (
      .clk       (core_clk),
      .enable    (shift),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_q <= {write_class, row_q[COLUMNS*2-1:2]};
    end

    assign head[slot] = row_q[1:0];
  end

  // ---------------------------------------------------------------------------
  // Centre column
  // ---------------------------------------------------------------------------
  always_comb begin
    case (read_slot)
      2'd1:    read_class = head[1];
      2'd2:    read_class = head[2];
      default: read_class = head[0];
    endcase
  end

endmodule
