.. ===========================================================================
.. 001-fill-width.rst
.. Trial synthesis and the choice of FILL_WIDTH
.. ===========================================================================

==========================================
Run 001: trial synthesis and fill width
==========================================

The whole block was synthesized at the slow corner (1.08 V, 125 C) with the
technology LEF, registers kept by name and the 7.299 ns clock, once for each
fill width that the specification allows. Everything but the package
constant was the same RTL (commit 739f3c2 with FILL_WIDTH edited in a copy).

The counts below are the synthesized netlist before scan replacement and
tie cells. Area includes the five SRAMs (481,333 um2).

=========  ========  ==========  ===========  =======================
width      cells     registers   area (um2)   estimated clock margin
=========  ========  ==========  ===========  =======================
3          22,522    5,521       910,445      +0.05 ns
5          23,916    5,732       931,525      +0.01 ns
7          25,153    5,923       951,337      +0.04 ns
=========  ========  ==========  ===========  =======================

The width that comes nearest the planned 31,000 cells is 7, so FILL_WIDTH
is 7 from commit 739f3c2 on. The fill grows by about 1,100 cells for each
step of two columns, since each window column's weighted sums are formed
once and reused. Nothing was added to reach a size. The testbench passes
all eight runs at every width, with cases regenerated for each.

The block lands near 25,000 cells against the plan's estimate of 32,200,
mainly because the fill (about 7,500 cells at width 7 against 12,000
planned) and the CORDIC (about 2,800 against 5,500) came out smaller.
