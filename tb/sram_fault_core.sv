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
  // The macro number is the index of the enclosing bank generate block, which
  // keeps its name as an escaped instance name in a flat netlist.
  fault_t fault;
  bit     armed = 1'b0;
  int     bank  = -1;

  initial begin
    string path;
    int    number;

    fault = fault_from_plusargs();
    path  = $sformatf("%m");
    for (int i = 0; i + 5 < path.len(); i++) begin
      if (path.substr(i, i + 4) == "bank[" && $sscanf(path.substr(i + 5, path.len() - 1), "%d", number) == 1)
        bank = number;
    end
    cores_seen++;
    if (fault.kind != FAULT_NONE && bank == fault.macro) begin
      armed = 1'b1;
      cores_armed++;
      $display("fault placed in %s: %s", path, fault_text(fault));
    end
  end

  // ---------------------------------------------------------------------------
  // Array
  // ---------------------------------------------------------------------------
  // A entry counts as known once written, so a transition is only seen on a
  // entry that holds a written value, in four-state and two-state simulation.
  logic [P_DATA_WIDTH-1:0] memory [WORDS];
  bit                      known  [WORDS];

  function automatic int cell_of(input logic [P_ADDR_WIDTH-1:0] address);
    if (armed && fault.kind == FAULT_ALIAS && int'(address) == fault.partner)
      return fault.address;
    return int'(address);
  endfunction

  function automatic logic [P_DATA_WIDTH-1:0] cell_word(input int entry);
    logic [P_DATA_WIDTH-1:0] word;
    word = memory[entry];
    if (armed && fault.kind == FAULT_STUCK && entry == fault.address)
      word[fault.bit_index] = fault.value;
    return word;
  endfunction

  // The word that a write leaves in its entry
  function automatic logic [P_DATA_WIDTH-1:0] written_word(input int entry, input logic [P_DATA_WIDTH-1:0] data,
                                                           input logic [P_DATA_WIDTH-1:0] mask);
    logic [P_DATA_WIDTH-1:0] old_word;
    logic [P_DATA_WIDTH-1:0] word;
    int                      b;
    logic                    from;
    logic                    to;

    old_word = cell_word(entry);
    word     = (old_word & ~mask) | (data & mask);
    if (!armed || entry != fault.address)
      return word;

    b    = fault.bit_index;
    from = fault.rise ? 1'b0 : 1'b1;
    to   = ~from;
    case (fault.kind)
      FAULT_STUCK: begin
        word[b] = fault.value;
      end
      FAULT_TRANSITION: begin
        if (known[entry] && old_word[b] === from && word[b] === to)
          word[b] = from;
      end
      FAULT_COUPLING: begin
        if (known[entry] && old_word[b] === from && word[b] === to) begin
          case (fault.effect)
            EFFECT_FLIP:    word[b + 1] = ~word[b + 1];
            EFFECT_FORCE_0: word[b + 1] = 1'b0;
            default:        word[b + 1] = 1'b1;
          endcase
        end
      end
      default: ;
    endcase
    return word;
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
    a_out = a_read_q;
    b_out = b_read_q;
    if (armed && fault.kind == FAULT_READ_STUCK) begin
      a_out[fault.bit_index] = fault.value;
      b_out[fault.bit_index] = fault.value;
    end
  end

  assign A_DOUT = a_out;
  assign B_DOUT = b_out;

endmodule
