.. ===========================================================================
.. 007-clock-window.rst
.. Clock window with margin, extraction, hand-off views
.. ===========================================================================

===================================================
Run 007: insertion window with margin, and closure
===================================================

The locked limits now hold the block's 1.5% share of the IR budget and the
die area of the frozen outline, and the clock insertion window is to keep
every sink 50 ps inside both ends of 2.2 to 2.7 ns at the slow corner. The
run started from a rebuild of the signed-off commit 6d5a1f1 on this host
(007a) and ended with ``make signoff`` at commit 232580b (007). That run
passed every sign-off check but the record, whose figures were still run
005's (setup slack 0.539 ns against 0.879 ns recorded), and every own
check but the hand-off SDC check, which compared the new layout with
timing results left from the old one. ``signoff run --record`` on the same
build then gave ``SIGNOFF PASS`` (commit 20c72fe), and the hand-off check,
rerun once its results depended on the netlist and parasitics (commit
bf1d548), passed in both modes. The figures below are at
the slow corner on the sign-off's own parasitics unless a line says
otherwise.


Cause
=====

The rebuild of 6d5a1f1 put the latest clk sinks at 2.762 ns, outside the
window, where runs 005 and 006 had 2.694 ns. The latest 167 sinks were the
capture registers behind ``u_line_buffer.u_capture_gate`` and the window
registers behind ``u_line_buffer.u_window_gate``. Both gates serve
registers along the whole 1.1 mm of the SRAM column, and both hung at the
same depth as the gates of compact units, so their registers came 0.11 to
0.19 ns after the clock's mean. The latest, ``capture_q[4][*]`` beside
S4, were 13 cells from the ``clk`` pin (four delay cells and the root
buffer, two tree levels, the gate and four levels under it) and 2.0 mm
from it. Under the gate a buf_2 drove a 340 um branch into the channel
of S4 and took 0.33 ns. On global routes that branch read 0.12 ns earlier
than on the extracted wires, so the trims of the tree could not see it.
The earliest sinks were the SRAM clock pins of S0 and S1 at 2.249 ns, fed
from ``clknet_leaf_0_clk`` with a lead of 0.29 ns ahead of the flops'
mean.

The arrivals of the clk sinks, in ns, are listed by decile in this table.

==========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Build       min    10%    20%    30%    40%    50%    60%    70%    80%    90%    max
==========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
007a        2.249  2.556  2.566  2.569  2.574  2.581  2.587  2.596  2.606  2.630  2.762
007         2.302  2.489  2.508  2.511  2.514  2.516  2.519  2.523  2.529  2.536  2.622
==========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

The minimum of each row is an SRAM clock pin. In 007a the ten SRAM pins
stood alone between 2.249 and 2.285 ns, 0.21 ns below the first flop, and
the 167 sinks above 2.66 ns were all capture and window registers.

A second cause showed only once the sign-off's extraction was compared
with the flow's on the same layout. The platform's RC file leaves the cut
layers at a thousandth of an ohm in the database, so the flow's own
extraction took every via as a short: its SPEF held 1.2 Mohm of wire
resistance in all, the sign-off's 5.4 Mohm. The flow's figures put the
latest sinks up to 65 ps early, and the hand-off SPEF and Liberty views
carried the same error.


Fixes
=====

Each fix was judged on the extracted wires of a full build, in the order
of this list.

1. The flow's extraction takes the technology LEF's resistance per cut,
   as the sign-off does. Its clock figures then came within 13 ps of the
   sign-off's on every sink. Estimates during placement and routing keep
   the platform's figures, which read the mean within 20 ps of the
   extracted wires.
2. The tree takes no buf_2.
3. A gate whose registers come late as a group is fed from the net one
   level above its own through a feed buffer beside the upper driver,
   which is sized among the tree buffers and delay cells so that the middle
   of its registers' arrivals meets the clock's mean. A feed still late
   before routing moves one level further up, never onto the root
   buffer's net, and the mean is taken again after each move. The capture
   gate ended fed from ``clknet_0_clk`` and the window gate from
   ``clknet_1_0__f_clk``.
4. The SRAM lead is 0.20 ns. The SRAM inputs hold with 0.13 ns or more at
   the fast corner after hold repair, and the read path keeps 1.2 ns of
   slack.
5. The ECO stage trims the tree once more on the extracted wires by swaps
   of the root, SRAM branch, feed and delay cells, down to a mean of
   2.50 ns, and repairs setup to 0.3 ns there.
6. Each exchange input has an antenna diode beside its pin, and port
   buffers that placement pulls more than 200 um from their pins go back
   beside them (section "Other findings").

The attempts in between are listed in the run table. Feeding the two
gates straight from the net above (007c) moved them 0.16 to 0.21 ns and
left them early. A feed buffer beside the gate itself loaded the upper
net with the long wire, and a second move of it slowed every branch below
the trunk, so that global routing ended with a hold slack of -0.058 ns and
the flow stopped there (007g). A second move on the routed block hung the
capture feed on the root buffer's net, whose new wire had no parasitics to
judge it by, and the capture registers fell to 2.232 ns (007h). The
line-timing paths of section "Worst paths" ended at -0.152 ns in another
build with the same global-route slack as the others, which led to the
setup repair of the ECO stage.


Result
======

The main figures before and after are given in this table.

====================================  ====================  ==========================
Figure                                007a                  007
====================================  ====================  ==========================
clk insertion, sign-off's parasitics  2.249 to 2.762 ns     2.302 to 2.622 ns
clk margin below and above            0.049 ns, -0.062 ns   0.102 ns, 0.078 ns
clk skew                              0.513 ns              0.320 ns
SRAM clock pins                       2.249 to 2.285 ns     2.302 to 2.317 ns
SRAM lead on the flops' mean          0.323 ns              0.210 ns
exchange flops' spread                52 ps                 30 ps
aclk insertion                        2.561 to 2.585 ns     2.487 to 2.510 ns
setup slack, slow                     +0.803 ns (flow)      +0.539 ns (sign-off)
hold slack, fast                      +0.139 ns (flow)      +0.129 ns (sign-off)
static IR drop, VDD and VSS           not run               0.064%, 0.071%
power, workload, typical              not run               66.4 mW
Liberty arcs within 3%                not run               718 of 718 at each corner
design area (flow)                    1,092,124 um2         1,095,996 um2
====================================  ====================  ==========================

The setup and hold slack at the SRAM pins, in ns, from ``make
report-sram-pins`` on the flow's parasitics, are given in this table. The
write port is A and the read port B. The read data (B_DOUT) is judged at
the capture registers. The figures of 007a rest on the flow's extraction
of that time, which took vias as shorts.

========  ==================  ==================  ==================  ==================
Pins      007a setup, slow    007a hold, fast     007 setup, slow     007 hold, fast
========  ==================  ==================  ==================  ==================
A_ADDR    3.127               0.168               3.177               0.170
A_DIN     2.598               0.167               3.281               0.169
A_MEN     4.017               0.337               4.042               0.309
A_WEN     4.028               0.337               4.052               0.310
B_ADDR    3.666               0.161               2.986               0.174
B_MEN     3.754               0.150               3.492               0.162
B_REN     4.145               0.155               3.882               0.153
B_DOUT    1.389               1.517               1.190               1.664
========  ==================  ==================  ==================  ==================


Worst paths
===========

These excerpts are taken from the sign-off's timing reports of run 007.
Setup is in the functional mode at the slow corner, hold at the fast
corner.

.. code-block:: text

    Setup, func, slow (slack, startpoint, endpoint)
    0.5394  u_pixel_input.u_line_timing.read_offset[1]  u_line_buffer.timer_row_q[0][5]
    0.5531  u_pixel_input.u_line_timing.read_offset[1]  u_line_buffer.timer_row_q[1][5]
    0.7144  u_pixel_input.u_line_timing.read_offset[1]  u_line_buffer.timer_row_q[1][4]

    Hold, func, fast
    0.1287  xw_in[27]  u_edge_exchange.xw_in_q[27]
    0.1312  xe_in[11]  u_edge_exchange.xe_in_q[11]
    0.1334  xw_in[0]   u_edge_exchange.xw_in_q[0]

    Shift, slow setup and fast hold
    21.5876 scan_in[6]  u_cordic.g_rotate[6].x_register[7]
    0.1287  xw_in[27]   u_edge_exchange.xw_in_q[27]

    Worst setup path, the three stages that dominate it
     Fanout  Cap (fF)  Slew     Delay     Time
     6       125.03    0.7849   0.6267    3.6713 ^ _29090_/Y (sg13g2_inv_1)
     3       113.51    1.4519   1.2170    5.2454 ^ _29089_/Y (sg13g2_nor2_1)
     2       118.90    0.6248   0.9112    6.1566 v _29092_/Y (sg13g2_nor2_2)

The three worst setup paths are one class. They start at
``u_pixel_input.u_line_timing.read_offset[1]`` in the north band and end
at the line buffer's row timers beside the SRAM column, about 1 mm away.
Three gates (an inv_1, a nor2_1 and a nor2_2) drive 113 to 125 fF of wire
there and take 2.8 ns of the path at slews of 0.6 to 1.5 ns. The floorplan sets this
class, as it does the read path from the SRAMs across their channels to
the capture registers (1.2 ns of slack). With a shorter period the first
step would be a register stage for the read offset beside the timers,
then larger drivers on the channel wires. The worst hold paths run from
the exchange and pixel inputs to their first flops, where the budget's
minimum input delay of 0 ns and the hold repair's margin of 0.1 ns set the
slack. The second worst shift-mode path runs from ``aresetn`` to
``s_axi_wready`` with 21.9 ns to spare at 40 ns; the worst of that mode is the long scan
input to the first flop of chain 6, with 21.6 ns.


Other findings
==============

``make signoff`` of 007f gave ``SIGNOFF PASS`` and every own check but
one: the Liberty views differed from the routed block by 3.2% at the
typical corner and 3.4% at the fast one on the setup arc of
``scan_in[6]``. Its input buffer sat 1.2 mm from the pin, so the port's
own net was a long wire that the view can only show as a pin
capacitance. After the fix of item 6 every one of the 718 arcs is within
3% at each corner.

With two instances abutted, an exchange output that reaches its driver
only on Metal4 or Metal5 joins the neighbor's input on Metal3 with no
diffusion on the net. An estimate from the routed wires and the cell LEFs
put one such pair at a cumulative ratio of 211 (limit 200) in an earlier
build and another at 198 in 007a. With the diodes of item 6 no exchange
pair is left without diffusion.

The lock was copied again: ``ir_drop_pct`` is 1.5, the block's share, and
a goal holds the die to 2,046,977 um2. The sign-off judged both in run
007 (drop 0.064% on VDD and 0.071% on VSS, at most 1.5%; die 2,046,976 um2).


Antenna figures of the LEF
==========================

The router's abstract writer already gives every signal pin with a load
its antenna figures, so ``make views`` now recomputes the gate,
diffusion, metal and cut areas of each pin from the routed DEF and the
cell LEFs, stops on any difference, and fills in pins left bare. On run
007 it kept the abstract's figures of all 380 pins with a load, each within
the check's tolerance of 1% or 0.01 um2 per layer once the 0.2 um2 of the
pin shape is counted (``build/ventoux_mac/reports/antenna_lef.rpt``); the
26 AXI inputs that nothing reads have none. The figures were checked once by
hand, on an earlier routed build before 007a, from the DEF's pin, net and
wire lines and the cell LEF's areas, as this table shows in um2. The
writer leaves the pin shape itself out of the metal area, and the
figures in brackets are those without it.

============  =======================  ===================  ===========  ==========
Pin           Figure                   By hand              Recomputed   Abstract
============  =======================  ===================  ===========  ==========
pix_data[0]   gate area                0.1092               0.1092       0.1092
pix_data[0]   metal area, Metal2       8.2039 (8.0039)      8.2039       8.0039
pix_data[0]   metal area, Metal3       1.498                1.498        1.498
pix_data[0]   cut area, Via2           0.0361               0.0361       0.0361
xe_out[5]     diffusion area           0.7086               0.7086       0.7086
xe_out[5]     metal area, Metal3       0.221 (0.021)        0.221        0.021
res_phase[3]  diffusion area           0.7086               0.7086       0.7086
res_phase[3]  metal area, Metal2       2.465 (2.265)        2.465        2.265
============  =======================  ===================  ===========  ==========

On bad inputs it failed each time with its own message (run 003): a cell
LEF without the gate area of one cell pin, a DEF with a pin's only cell
taken off its net, and an abstract with one gate area changed to 9.999999.


Not run or not checked
======================

The kit's extra DRC rules were left out, as in every run since 005. The
antenna estimate of abutted pairs is a script outside the project, run
once by hand, and not a check. The SRAM figures rest on the kit's SRAM
Liberty models.
