.. ===========================================================================
.. 019-150mhz-trial.rst
.. First trial of the 150 MHz grade: paths, power and views
.. ===========================================================================

==========================================
Run 019: first trial at 150 MHz
==========================================

Run 019 takes the RTL of release 1.3 through the whole flow with ``clk`` at
6.666 ns and ``aclk`` at 13.332 ns, before any change for the new grade. Its
flow inputs are those of commit 5a1de89 (the new periods in the functional
SDC and design.json, and the SRAM branch tap below); the RTL is release
1.3's, without STATUS.STAGED_LOCKED. The sign-off command ran its timing and
power groups (``--only timing,power``), and the own checks ran the idle power
modes, the power split of blanking and the Liberty views. Nothing else was
run on this build.


Clock tree stage
================

The first attempt stopped in the tree stage with ``no net of the clk tree
can feed SRAM group 0``. With the new synthesis the plain free branch of
``clk`` stood in the north band, west of the SRAM column's east edge and
outside every SRAM channel, where the stage looked for taps. A tap north of
the column now serves as well, its branch running down the column's east
side (commit 5a1de89). All three groups then tapped ``clknet_3_0_0_clk`` at
0.635 ns and met their target within 0.21 ns of lead.


Paths by unit
=============

The worst setup path of each unit is given in this table, at placement
(estimated parasitics, ideal clocks) and on the routed block with sign-off's
extracted parasitics (slow corner, func mode, derates and uncertainty
included). The second figure in each cell is the number of endpoints under
+0.6 ns, the screen that the plan set for ideas judged at placement.
``scripts/paths_by_unit.py`` made the table from ``scripts/paths_by_unit.tcl``
reports. The extracted figures reproduce sign-off's worst slack exactly
(+0.449 ns).

==========================  ===============  ===============  ============================================
Unit                        placed (ns)      sign-off (ns)    worst path at sign-off
==========================  ===============  ===============  ============================================
front end                   +0.853 (0)       +0.874 (0)       consistency check level to check register
line buffer and SRAM read   +0.445 (160)     +0.449 (147)     SRAM B_DOUT to capture register
fill                        +0.433 (8)       +0.484 (37)      column sums to window sum (``sum_q``)
CORDIC                      +0.374 (16)      +0.490 (16)      fill output to rotate stage 1
result output               +1.134 (0)       +1.087 (0)       pixel reset copy to result data
register file               +3.029 (0)       +2.647 (0)       ``s_axi_araddr[4]`` to read data
aclk to clk transfers       +3.120 (0)       +2.405 (0)       event hold register to active set
clock-gate enables          +1.898 (0)       +1.118 (0)       ``pix_valid`` to the tap gate
ports and top level         +0.805 (0)       +0.896 (0)       ``pix_valid`` to the root gate's open register
==========================  ===============  ===============  ============================================

At placement the CORDIC and the fill read +0.374 and +0.433 ns, under the
+0.6 ns screen. On the routed block they read +0.490 and +0.484 ns, 0.12
and 0.05 ns better, not 0.35 ns worse as in runs 002 and 013c, where
synthesis had mapped for 7.299 ns. Why the placed estimate was the
pessimistic one here was not analysed further. The worst path of the block is the SRAM read,
+0.449 ns, which no pipeline change in the fill or the CORDIC can move.
Every path thus meets the grade's goal of +0.2 ns by 0.25 ns or more
without a new stage, and the pipeline was left as it is (see the record of
the release build).


Sign-off figures
================

The sign-off command's figures for this build (``--only timing,power``) are
given in this table.

==============================  ===============
Figure                          Run 019
==============================  ===============
setup slack, slow               +0.449 ns
hold slack, fast                +0.113 ns
clock arrival, clk / aclk       2.496 / 2.494 ns
clock skew                      0.158 ns
port skew                       0.101 ns
workload power                  65.86 mW
clock / sequential power        11.69 / 29.90 mW
==============================  ===============


Idle power
==========

``make power-modes`` at 6.666 ns gave blanking 3.90 mW, disabled 2.70 mW
and disabled with pixels 3.00 mW, against 4.0, 3.0 and 3.5 mW. Blanking has
0.10 mW of room. The split of blanking (``make power-split``) is given in
this table.

======================================================================  =======
Part                                                                    mW
======================================================================  =======
clock tree buffers, both clocks                                           2.204
of which the 39 buffers below the open root gate                          0.920
clock gates                                                               0.091
of which the 31 gates below the root gate                                 0.079
flops on free clocks (319, 135 of the edge exchange, 55 tied spares)      1.445
gated flops (5,705)                                                       0.141
logic and SRAMs                                                           0.021
total                                                                     3.903
======================================================================  =======

Release 1.3 dropped 0.31 mW of blanking power against release 1.2 (3.46
against 3.77 mW at 7.299 ns). A split of both builds (``make power-modes``
and ``make power-split`` on the clean checkouts of v1.2 and v1.3) puts
0.329 mW of it in the clock trees. Of that, 0.285 mW lies between the root
gate and its 31 gates, where the tree builder placed 38 buffers in both
releases but sized them 11 buf_16, 25 buf_8 and 2 buf_4 in release 1.2
against 8 buf_16, 15 buf_8 and 15 buf_4 in release 1.3, and where the
late-gate trim added nine feed buffers in release 1.2 against four. The
free part of the ``aclk`` tree gave another 0.078 mW. No gate behaves
differently, and the registers take back 0.017 mW. The tree stage run
again on each release's placed database rebuilds exactly that tree, and
small edits of one placement move that part by up to 0.1 mW, so the drop
followed the placement and nothing in the flow keeps it. The power split
first failed on release 1.3 because it counted the spare groups' flops,
whose clock pins are tied, as untraced; it now counts them apart (commit
8500471).

With 0.10 mW of room and about 0.3 mW of chance in the tree below the
root gate (0.999 mW here, of which 0.53 mW in 14 buf_16), a saving in that
part is needed by construction; the release build's record gives it.


Liberty views
=============

The Liberty check failed on 9 of 2,154 arcs (slow 1, typical 4, fast 4),
all setup arcs of AXI address inputs near zero::

    FAIL liberty slow: 1 of 718 arcs apart, e.g. s_axi_araddr[10] setup: block 0.0442 ns, view 0.0461 ns, 4.4 %
    FAIL liberty typical: 4 of 718 arcs apart, e.g. s_axi_araddr[10] setup: block -0.0185 ns, view -0.0166 ns, 10.2 % ...
    FAIL liberty fast: 4 of 718 arcs apart, e.g. s_axi_araddr[3] setup: block 0.0110 ns, view 0.0124 ns, 13.4 % ...

The AXI input arcs of the routed block (netlist side of the check) within
60 ps of zero, 24 arcs on 16 inputs, are listed in this table, in ns.

====================  =========  =========  =========
Input                 slow       typical    fast
====================  =========  =========  =========
``s_axi_araddr[2]``                         +0.016
``s_axi_araddr[3]``                         +0.011
``s_axi_araddr[4]``                         +0.032
``s_axi_araddr[7]``              +0.036     -0.039
``s_axi_araddr[8]``              +0.016     -0.051
``s_axi_araddr[9]``              +0.036     -0.039
``s_axi_araddr[10]``  +0.044     -0.019
``s_axi_awaddr[3]``   -0.032
``s_axi_awaddr[4]``   -0.009     -0.055
``s_axi_awaddr[5]``              +0.024     -0.030
``s_axi_awaddr[6]``   +0.012     -0.043
``s_axi_awaddr[7]``                         +0.008
``s_axi_awaddr[8]``                         +0.006
``s_axi_awaddr[9]``              +0.044     -0.016
``s_axi_awaddr[10]``                        +0.039
``s_axi_awaddr[11]``                        +0.046
====================  =========  =========  =========

The address setup arcs spread from -0.29 to +0.31 ns at the slow corner,
and the fast arc follows as about 0.4 times the slow one less 0.08 ns, so
any arc between about -0.06 and +0.35 ns at the slow corner lands within
60 ps of zero at some corner. The valid inputs lay at -0.09 to -0.19 ns and
the data and strobe inputs at -0.16 to -1.6 ns. The paths from the address
pins run through the read and write decoders to the read data, response
and commit registers, and with the 7.3 ns budget alone they came out about
as long as the insertion delay (2.45 ns). The release build gives the
change made at that cause.
