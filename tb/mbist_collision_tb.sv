// =============================================================================
// mbist_collision_tb.sv   One forced read-and-write edge on a single-port bank
// =============================================================================

module mbist_collision_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int FORCED_EDGE = 31;

  mbist_fault_tb bench ();

  // Both enables of bank 2's wrapper are held from the step after edge
  // FORCED_EDGE - 1 to the step after FORCED_EDGE, so exactly that edge
  // samples a read and a write of the bank.
  initial begin : collision
    wait (bench.cycle == FORCED_EDGE - 1);
    @(bench.stepped);
    force bench.dut.u_line_buffer.gen_sp_bank[2].u_sram.write_enable = 1'b1;
    force bench.dut.u_line_buffer.gen_sp_bank[2].u_sram.read_enable  = 1'b1;
    $display("forced read and write of bank 2 at edge %0d", FORCED_EDGE);
    @(bench.stepped);
    release bench.dut.u_line_buffer.gen_sp_bank[2].u_sram.write_enable;
    release bench.dut.u_line_buffer.gen_sp_bank[2].u_sram.read_enable;
    repeat (4)
      @(bench.stepped);
    $display("collision run ends at edge %0d", bench.cycle);
    $finish;
  end

endmodule
