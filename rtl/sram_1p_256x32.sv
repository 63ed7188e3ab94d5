// -----------------------------------------------------------------------------
// sram_1p_256x32.sv : single-port 256x32 SRAM macro wrapper
// -----------------------------------------------------------------------------

module sram_1p_256x32 (
  input  logic        clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        reset_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        test_mode,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  logic       write_select;
  logic       read_select;
  logic [7:0] address;

  // macro disabled in test mode
  assign write_select = write_enable & ~test_mode;
  assign read_select  = read_enable & ~test_mode;
  assign address      = write_enable ? write_address : read_address;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_select | read_select),
    .A_WEN       (write_select),
    .A_REN       (read_select),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'h00),
    .A_BIST_DIN  (32'h0000_0000),
    .A_BIST_BM   (32'h0000_0000)
  );

  // The one port does one access an edge, so the schedule never asks for a
  // read and a write together. The check starts once a reset has reached
  // the enable registers.
  // synthesis translate_off
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) reset_seen <= 1'b1;
  end

  always @(posedge clk) begin
    if (reset_seen && write_enable && read_enable) begin
      $error("sram_1p_256x32: read and write in one cycle, address %0d", write_address);
    end
  end
  // synthesis translate_on

endmodule
