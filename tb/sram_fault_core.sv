// =============================================================================
// sram_fault_core.sv   Two-port SRAM core with one selectable fault
// =============================================================================

// It takes the place of the kit's behavioural core under the kit's macro
// model, so it keeps that core's module name, parameters and ports.
module SRAM_2P_behavioral_bm_bist (
  A_CLK, A_DLY, A_MEN, A_ADDR, A_DIN, A_BM, A_WEN, A_REN, A_DOUT,
  A_BIST_EN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_CLK,
  B_CLK, B_DLY, B_MEN, B_ADDR, B_DIN, B_BM, B_WEN, B_REN, B_DOUT,
  B_BIST_EN, B_BIST_ADDR, B_BIST_DIN, B_BIST_BM, B_BIST_MEN, B_BIST_WEN, B_BIST_REN, B_BIST_CLK
);

  import sram_fault_pkg::*;

  parameter P_DATA_WIDTH = 32;
  parameter P_ADDR_WIDTH = 8;

  localparam int WORDS = 2 ** P_ADDR_WIDTH;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  input                     A_CLK;
  input                     A_DLY;
  input                     A_MEN;
  input  [P_ADDR_WIDTH-1:0] A_ADDR;
  input  [P_DATA_WIDTH-1:0] A_DIN;
  input  [P_DATA_WIDTH-1:0] A_BM;
  input                     A_WEN;
  input                     A_REN;
  output [P_DATA_WIDTH-1:0] A_DOUT;
  input                     A_BIST_EN;
  input  [P_ADDR_WIDTH-1:0] A_BIST_ADDR;
  input  [P_DATA_WIDTH-1:0] A_BIST_DIN;
  input  [P_DATA_WIDTH-1:0] A_BIST_BM;
  input                     A_BIST_MEN;
  input                     A_BIST_WEN;
  input                     A_BIST_REN;
  input                     A_BIST_CLK;

  input                     B_CLK;
  input                     B_DLY;
  input                     B_MEN;
  input  [P_ADDR_WIDTH-1:0] B_ADDR;
  input  [P_DATA_WIDTH-1:0] B_DIN;
  input  [P_DATA_WIDTH-1:0] B_BM;
  input                     B_WEN;
  input                     B_REN;
  output [P_DATA_WIDTH-1:0] B_DOUT;
  input                     B_BIST_EN;
  input  [P_ADDR_WIDTH-1:0] B_BIST_ADDR;
  input  [P_DATA_WIDTH-1:0] B_BIST_DIN;
  input  [P_DATA_WIDTH-1:0] B_BIST_BM;
  input                     B_BIST_MEN;
  input                     B_BIST_WEN;
  input                     B_BIST_REN;
  input                     B_BIST_CLK;

  // ---------------------------------------------------------------------------
  // Fault of this instance
  // ---------------------------------------------------------------------------
  fault_t fault;
  bit     armed = 1'b0;

  initial begin
    fault = fault_from_plusargs();
    cores_seen++;
    if (fault.kind != FAULT_NONE && bank_of_path($sformatf("%m")) == fault.macro) begin
      armed = 1'b1;
      cores_armed++;
      $display("fault placed in %m: %s", fault_text(fault));
    end
  end

  // ---------------------------------------------------------------------------
  // Array
  // ---------------------------------------------------------------------------
  logic [P_DATA_WIDTH-1:0] memory [WORDS];
  bit                      known  [WORDS];

  function automatic int cell_of(input logic [P_ADDR_WIDTH-1:0] address);
    return fault_entry(fault, armed, address);
  endfunction

  function automatic logic [P_DATA_WIDTH-1:0] cell_word(input int entry);
    return fault_stored(fault, armed, entry, memory[entry]);
  endfunction

  function automatic logic [P_DATA_WIDTH-1:0] written_word(input int entry, input logic [P_DATA_WIDTH-1:0] data,
                                                           input logic [P_DATA_WIDTH-1:0] mask);
    return fault_written(fault, armed, entry, known[entry], cell_word(entry), data, mask);
  endfunction

  // ---------------------------------------------------------------------------
  // Port A
  // ---------------------------------------------------------------------------
  wire                    a_clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire                    a_enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire                    a_write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire                    a_read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [P_ADDR_WIDTH-1:0] a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [P_DATA_WIDTH-1:0] a_data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [P_DATA_WIDTH-1:0] a_mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  logic [P_DATA_WIDTH-1:0] a_read_q;

  // Writes land after the edge, so a read of the other port at the same edge
  // sees the old word, as in the kit's model.
  always @(posedge a_clock) begin
    if (test_mode_held && a_enable === 1'b1)
      test_mode_accesses++;
  end

  always @(posedge a_clock) begin
    logic [P_DATA_WIDTH-1:0] word;
    int                      entry;
    if (a_enable === 1'b1 && a_write === 1'b1) begin
      if (!$isunknown(a_address)) begin
        entry = cell_of(a_address);
        word = written_word(entry, a_data, a_mask);
        memory[entry] <= word;
        known[entry]  <= 1'b1;
        if (a_read === 1'b1)
          a_read_q <= word;
      end else if (a_read === 1'b1) begin
        a_read_q <= 'x;
      end
    end else if (a_enable === 1'b1 && a_read === 1'b1) begin
      a_read_q <= $isunknown(a_address) ? 'x : cell_word(cell_of(a_address));
    end
  end

  // ---------------------------------------------------------------------------
  // Port B
  // ---------------------------------------------------------------------------
  wire                    b_clock   = B_BIST_EN ? B_BIST_CLK  : B_CLK;
  wire                    b_enable  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
  wire                    b_write   = B_BIST_EN ? B_BIST_WEN  : B_WEN;
  wire                    b_read    = B_BIST_EN ? B_BIST_REN  : B_REN;
  wire [P_ADDR_WIDTH-1:0] b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [P_DATA_WIDTH-1:0] b_data    = B_BIST_EN ? B_BIST_DIN  : B_DIN;
  wire [P_DATA_WIDTH-1:0] b_mask    = B_BIST_EN ? B_BIST_BM   : B_BM;

  logic [P_DATA_WIDTH-1:0] b_read_q;

  always @(posedge b_clock) begin
    if (test_mode_held && b_enable === 1'b1)
      test_mode_accesses++;
  end

  always @(posedge b_clock) begin
    logic [P_DATA_WIDTH-1:0] word;
    int                      entry;
    if (b_enable === 1'b1 && b_write === 1'b1) begin
      if (!$isunknown(b_address)) begin
        entry = cell_of(b_address);
        word = written_word(entry, b_data, b_mask);
        memory[entry] <= word;
        known[entry]  <= 1'b1;
        if (b_read === 1'b1)
          b_read_q <= word;
      end else if (b_read === 1'b1) begin
        b_read_q <= 'x;
      end
    end else if (b_enable === 1'b1 && b_read === 1'b1) begin
      b_read_q <= $isunknown(b_address) ? 'x : cell_word(cell_of(b_address));
    end
  end

  // ---------------------------------------------------------------------------
  // Read data pins
  // ---------------------------------------------------------------------------
  logic [P_DATA_WIDTH-1:0] a_out;
  logic [P_DATA_WIDTH-1:0] b_out;

  always_comb begin
    a_out = fault_output(fault, armed, a_read_q);
    b_out = fault_output(fault, armed, b_read_q);
  end

  assign A_DOUT = a_out;
  assign B_DOUT = b_out;

endmodule
