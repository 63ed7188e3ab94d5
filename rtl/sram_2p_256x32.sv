// -----------------------------------------------------------------------------
// sram_2p_256x32.sv : two-port 256x32 SRAM macro wrapper
// -----------------------------------------------------------------------------

module sram_2p_256x32 (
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

  logic write_select;
  logic read_select;

  // macro disabled in test mode
  assign write_select = write_enable & ~test_mode;
  assign read_select  = read_enable & ~test_mode;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_select),
    .A_WEN       (write_select),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    /* verilator lint_off PINCONNECTEMPTY */
    .A_DOUT      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'h00),
    .A_BIST_DIN  (32'h0000_0000),
    .A_BIST_BM   (32'h0000_0000),
    .B_CLK       (clk),
    .B_MEN       (read_select),
    .B_WEN       (1'b0),
    .B_REN       (read_select),
    .B_ADDR      (read_address),
    .B_DIN       (32'h0000_0000),
    .B_DLY       (1'b1),
    .B_DOUT      (read_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'h00),
    .B_BIST_DIN  (32'h0000_0000),
    .B_BIST_BM   (32'h0000_0000)
  );

  // Port B returns the old or the new word when it reads the address that
  // port A writes in the same cycle, so the schedule must never do that.
  // The check starts once a reset has reached the enable registers.
  // synthesis translate_off
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) reset_seen <= 1'b1;
  end

  always @(posedge clk) begin
    if (reset_seen && write_select && read_select) begin
      assert (write_address != read_address)
        else $error("sram_2p_256x32: read and write of address %0d in one cycle", read_address);
    end
  end
  // synthesis translate_on

endmodule
