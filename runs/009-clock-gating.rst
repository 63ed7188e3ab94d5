.. ===========================================================================
.. 009-clock-gating.rst
.. Clock gates for idle power, three builds
.. ===========================================================================

==========================================
Run 009: clock gates for idle power
==========================================

Release 1.0 drew 12.96 mW at the typical corner when enabled but idle
between frames, 12.96 mW when disabled and 12.94 mW in reset, against
68.14 mW in the workload window (``make power-modes``, run 007). This run
records the change of the RTL after freeze that the power split below
asked for, and the three builds that judged it (009a to 009c). They were
built from the work tree between commits with the flow of release 1.0;
009c has the RTL of commit e912de7 and the flow of commit c7129f2. Power is
from ``make power-modes`` over run 007's windows, timing from the flow's
final extraction unless a line names sign-off.


Power split before the change
=============================

``make power-split`` books every instance's power to its unit, to the
clock gate above it or its clock port, and to its level in the clock tree,
and checks the sum against the design total (within 0.001% in every mode).
On run 007's build in blanking it gave these groups.

=================================================  =====  =====  =======
Group                                              Clock  Flops  mW
=================================================  =====  =====  =======
clock tree (878 clk cells, 94 aclk cells)                        4.37
front-end configuration copy                       clk    245    1.45
halo storage, west and east                        clk    192    1.13
exchange pin registers                             clk    132    0.78
staged set                                         aclk   245    0.73
active set                                         aclk   245    0.73
tap input register                                 clk    96     0.56
line timing, frame count, events, column run       clk    134    0.79
line buffer: timer rows, write registers, burst    clk    223    1.32
and control
exchange west border word and row state            clk    46     0.27
result outputs, marks and pad valid bits           clk    58     0.34
valid bits of the datapath units                   clk    40     0.24
AXI channel, APPLY and STATUS registers            aclk   77     0.23
flops behind the 13 datapath gates                 clk    4,202  0.003
=================================================  =====  =====  =======

A clk flop cost 5.9 uW and an aclk flop 3.0 uW in its clock pin alone,
with about 2 uW more per clk sink in the leaf buffers. Of the tree, 214
buffers outside every gate carried 3.46 of its 3.48 mW on clk, and the
whole aclk tree (0.91 mW) fed only the register file. The exchange pin
registers must stay on the free clock, and the tap register must clock
while any configuration is enabled, because a frame mark and its column 0
can come in any cycle. Everything else could be gated.


Builds
======

009a gated the staged and active sets (the active set's clock opened while
ARM was 1), the front-end copy and frame count, the tap register, the line
schedule, the halo, the border word, and the line buffer's timer rows,
write registers, burst and control registers, and the result data. 009b
added the valid bits of the solver, fill and CORDIC, the result marks and
valid outputs, the exchange row state and the column run, and opened the
active set's clock from a pixel-clock twin of the transfer pulse instead of
ARM, which the disabled window holds at 1 because its frame never comes.
009c added the event pulses and the line gap count, and let the exchange
clock balance use delay cells. The power by mode is given in this table.

================  ========  =====  =====  =====  =====
Mode (mW)         Target    007    009a   009b   009c
================  ========  =====  =====  =====  =====
workload window             68.14  61.68  60.97  61.94
blanking          4.0       12.96  4.83   4.15   4.32
disabled          3.0       12.96  5.18   3.29   3.20
disabled, pixels  3.5       13.51  4.29   3.51   3.45
reset                       12.94  10.20  10.82  11.38
================  ========  =====  =====  =====  =====

Sign-off on 009c gave 60.37 mW for the workload run (goal 63.1 mW), setup
slack +0.817 ns at the slow corner, hold slack +0.138 ns at the fast corner,
and 0.056% IR drop. Its flow figures were setup +0.728 ns, hold +0.119 ns,
clk sinks 2.436 to 2.577 ns and the exchange registers within 23 ps at the
slow corner (009b: 73 ps, with the east side 60 ps early under a parent
buffer already at its slowest size).

The split of 009c in blanking leaves 180 clk flops and 80 aclk flops on the
free clocks, 132 of them the exchange pin registers, plus the open tap
register (105 flops, 0.62 mW) and the gap count (0.07 mW, counting in this
window). The clock tree is 2.30 mW, of which 0.41 mW lies below the open
tap and gap gates. The tree varies by about 0.2 mW from build to build
(2.07 mW in 009b), which moved blanking more than the last gates did.


Sign-off finding
================

Sign-off's crossing check failed 009c. The gates' open registers took the
reset one edge early from the first stage of each reset synchronizer,
which may feed nothing but its second stage::

    FAIL  crossings    2 of 3 items passed
          fail synchroniser/rst_n: aresetn to u_axi_reset.first_q: stage 1 of 2
          (u_axi_reset.first_q) must feed one flip-flop of its own clock and
          nothing else, and feeds u_axi_reset.second_q,
          u_register_file.active_reset_open_q, u_register_file.staged_open_q

Commit e35f5f2 feeds the domain's reset itself to the enable of each gate
in front of reset registers. The gate's latch takes it in the low half of
the cycle before the first reset edge, so every reset edge still passes. A
build of that RTL then showed a path from the ``aresetn`` pin to
``s_axi_arready`` at -0.93 ns on global routes: synthesis had merged the
reset bypass into the ready logic, and case analysis on ``test_mode`` could
not remove it. Commit 34f5d87 makes the bypass an instantiated kit
multiplexer.


Misses and what limits them
===========================

Three well-founded attempts (009a to 009c) missed the blanking and disabled
targets; the release build's figures are in run 010. What remains in
blanking is set by the requirements and the interface: the 132 exchange pin
registers with their leaf buffers (about 1.0 mW) must run on the free clock,
the tap register must clock while the block is enabled (about 0.9 mW with
its subtree), and the tree trunk that brings the clocks to the 2.2 ns
insertion window and to the 32 gates runs in every mode (about 0.8 mW). In
the disabled modes the tap gate is closed, and the remaining free registers
are the pin captures of the line marks, the reset synchronizers, the open
registers of the gates, the row-start copy and slots of the line buffer,
whose loads come from the line timing 1 mm away with no register one edge
ahead, and the AXI channel registers, which load on the AXI pins in the
cycle they arrive.

Reset draws 10 to 11 mW because every gate in front of reset registers is
open for the whole reset, as the specification requires (section 11.1).
