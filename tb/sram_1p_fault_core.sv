// =============================================================================
// sram_1p_fault_core.sv   Single-port SRAM core with one selectable fault
// =============================================================================

// It takes the place of the kit's behavioural core under the kit's macro
// model, so it keeps that core's module name, parameters and ports.
module SRAM_1P_behavioral_bm_bist (
  A_ADDR, A_DIN, A_BM, A_MEN, A_WEN, A_REN, A_CLK, A_DLY, A_DOUT,
  A_BIST_EN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_CLK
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
  // Array and port
  // ---------------------------------------------------------------------------
  logic [P_DATA_WIDTH-1:0] memory [WORDS];
  bit                      known  [WORDS];

  wire                    clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire                    enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire                    write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire                    read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [P_ADDR_WIDTH-1:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [P_DATA_WIDTH-1:0] data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [P_DATA_WIDTH-1:0] mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  logic [P_DATA_WIDTH-1:0] read_q;

  // A read in the edge of a write returns the word written, as in the kit's
  // model, so a read that shares an edge with a write is lost.
  always @(posedge clock) begin
    if (test_mode_held && enable === 1'b1)
      test_mode_accesses++;
  end

  always @(posedge clock) begin
    logic [P_DATA_WIDTH-1:0] word;
    int                      entry;
    if (enable === 1'b1 && write === 1'b1) begin
      if (!$isunknown(address)) begin
        entry = fault_entry(fault, armed, address);
        word  = fault_written(fault, armed, entry, known[entry], fault_stored(fault, armed, entry, memory[entry]),
                              data, mask);
        memory[entry] <= word;
        known[entry]  <= 1'b1;
        if (read === 1'b1)
          read_q <= word;
      end else if (read === 1'b1) begin
        read_q <= 'x;
      end
    end else if (enable === 1'b1 && read === 1'b1) begin
      if ($isunknown(address)) begin
        read_q <= 'x;
      end else begin
        entry  = fault_entry(fault, armed, address);
        read_q <= fault_stored(fault, armed, entry, memory[entry]);
      end
    end
  end

  assign A_DOUT = fault_output(fault, armed, read_q);

endmodule
