.. ===========================================================================
.. 002-placement.rst
.. First placement of the full design on the floorplan
.. ===========================================================================

======================================
Run 002: first placement at 7.299 ns
======================================

The full design (fill width 7, all five SRAMs) was synthesized, floorplanned,
scan-replaced, placed, scan-stitched and legalized at commit b986d7f, with
four threads. Setup is timed at the slow corner in the func mode with ideal
clocks, 0.22 ns uncertainty and 5% derates; hold at the fast corner.

Long paths were taken out of the RTL before this run, while that was cheap.
Each was found by synthesizing its unit alone at the slow corner with a
0.5 ns margin on top of the clock uncertainty.

==================================================  ========  ========  ==========================================
path                                                before    after     fix
==================================================  ========  ========  ==========================================
solver, pair weight increment and 5 x 13 product    -1.40 ns  +0.60 ns  product split into two short sums
solver, three division steps per stage              -0.92 ns  +0.60 ns  two steps per stage, one stage freed in
                                                                        the consistency check
pixel pins to the line decisions                    -0.8 ns   +1.99 ns  pins feed only the input register, line
                                                                        decisions one cycle later
==================================================  ========  ========  ==========================================

The placed figures are given in this table.

=====================================  ===========================================
item                                   value
=====================================  ===========================================
synthesized cells                      25,042 (5,933 registers, 13 clock gates)
cells placed after scan and ties       5,933 scan flops, 2,016 tie cells
standard-cell area at the floorplan    570,692 um2
die                                    1279.68 x 1599.60 um (height 1.25 x width)
utilization                            53.0% at the floorplan, 54% placed
setup WNS / TNS (slow, ideal clocks)   +0.960 ns / 0
hold WNS (fast, before the tree)       -0.431 ns, mostly SRAM inputs
scan chains                            7 on clk with 766 or 767 flops, 1 on aclk with 567
=====================================  ===========================================

The worst setup paths after placement run through the CORDIC rotation
stages (+0.96 ns), from the fill's output into the first CORDIC stage
(+0.99 ns), from the window registers into the fill's column sums
(+1.00 ns), through the fill's adder tree (+1.01 ns) and from the SRAM read
to its capture register (+1.08 ns). None needs a change, since the period
is met with about 13% to spare before the clock tree.

The hold misses are expected before the tree: the SRAM inputs need about
1 ns of hold at the slow corner, which the clock tree stage meets by
clocking the SRAMs early and by hold repair.

The same run passed the early sign-off run (constraints and exceptions in
both modes), the floorplan rule check, the scan shift simulation through
all eight chains and the equivalence proof of the placed netlist against
the RTL.
