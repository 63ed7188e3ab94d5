.. ===========================================================================
.. integration.rst
.. Integration of the four instances at chip level
.. ===========================================================================

=============================
ventoux-mac integration notes
=============================


1 Instances
===========

The chip places four instances of ventoux-mac side by side, each serving
160 columns of the 640 x 480 sensor. The block is built once, so every
instance has the same pins, clock latency and timing. The strips are
assigned in column order from west to east, because column 0 of
an instance faces column 159 of its west neighbor. The ports, registers
and cycle timing are specified in "ventoux-mac interface" and the
floorplan in "ventoux-mac specification", section 12.

All four instances must receive ``pix_sof`` and ``pix_sol`` in the same
cycle, each with the 160 columns of its own strip on ``pix_data``. The
pixel latency is the same in every instance, so the results of one row
leave all four instances in the same cycles.

1.1 Abutment
------------

The exchange links join neighboring instances pin to pin, with no channel.
The west and east exchange pins sit on Metal3 in the north band. Every
east output sits at exactly the offset of the west input of the same bit,
and every east input at that of the west output. When two instances abut,
the pins of each pair touch at the shared edge, so the links need no
routing. The connections between an instance and its east neighbor are
listed in this table.

================  ==================  =====
Instance          East neighbor       Width
================  ==================  =====
``xe_out[32:0]``  ``xw_in[32:0]``        33
``xe_in[32:0]``   ``xw_out[32:0]``       33
================  ==================  =====

On each side the pins alternate output and input bit by bit, with bit 32
at the south end. Their exact offsets are given in the pin-order file of
the hand-off (section 7).

1.2 End instances
-----------------

The west end instance must be configured with CTRL.WEST_END set and the
east end instance with CTRL.EAST_END set. Each then fills its outer halo
with its own border column and reports no link error on that side. The two
inner instances keep both flags clear. The outer inputs (``xw_in`` of the
west end and ``xe_in`` of the east end) are ignored and should be tied
low. The outer outputs still carry words and can be left open.

The END flags belong to the staged set and take effect through APPLY, as
every other field does (section 4).


2 Clocks
========

``clk`` (137 MHz) and ``aclk`` (68.5 MHz) must come from one source, with
``aclk`` divided from ``clk`` and edge-aligned with it, so that ``aclk``
rises with every even ``clk`` edge. The block times the two as synchronous
clocks, with single-cycle paths and no synchronizer between its pixel
domain and its AXI domain. The chip must therefore keep their edges
aligned at the pins of every instance. In scan shift both clocks run at
25 MHz from the tester, edge-aligned.

The clock tree of every instance has an insertion delay of 2.2 to 2.7 ns
at the slow corner, for every sink of both clocks. This window matches the
insertion delay of the frame assembler, which drives the pixel input, and
of the depth engine, which takes the results, so that the chip can balance
its clock to the three without padding. The timing models include the
tree, so the chip's timer sees the block's insertion delay behind its clock
pins.

Skew between the ``clk`` pins of two neighbors adds to the exchange paths
in one direction and takes from them in the other. The two-instance run of
section 8 drives both instances from one clock net without skew, so the
chip's own timing of the links must cover the skew between neighbors.


3 Resets
========

Each instance has two active-low resets, ``rst_n`` for the pixel domain
and ``aresetn`` for the AXI domain. Each passes a two-flop synchronizer in
its own domain and acts synchronously, and the clock of a domain must run
while its reset is asserted. The first cycles accepted after each reset
are given in "ventoux-mac interface", section 8.

``rst_n`` must come from one source for all four instances and be released
synchronously to ``clk`` at chip level, so that every instance leaves reset
in the same cycle. The four instances then accept the same ``pix_sof`` as
frame 0 and number every later frame alike, which the configuration
transfer of section 4 relies on. The block times ``rst_n`` to its first
synchronizer flop with an input delay of 3.65 ns against ``clk``, the
budget of the pixel input.

``aresetn`` is timed with an input delay of 7.3 ns against ``aclk``. The
AXI domains of the four instances need not leave reset together. An
AXI-domain reset alone returns the registers of that instance to their
reset values, and its next frame is disabled until the configuration is
written and applied again.


4 Configuration across instances
================================

Each instance has its own AXI4-Lite port, and the four configurations are
the same apart from the END flags of section 1.2. A new configuration must
take effect in all four strips at the same frame, so it is written to the
staged registers of every instance and then applied with one frame number
in the following steps:

1. Write the staged set (CTRL, FRAME_ROWS, CONF_FLOOR, PAIR_WEIGHT and
   THRESHOLD 0 to 15) in every instance.
2. Read FRAME_COUNT, which equals the number of the next frame, and choose
   a frame number F ahead of it, modulo 65,536. F = FRAME_COUNT + 1 leaves
   at least one whole frame for the next step.
3. Write APPLY with ARM = 1 and FRAME = F in every instance.
4. Once frame F has started, read APPLY in every instance and check that
   ARM has returned to 0.

Because the four instances number frames alike, their staged sets take
effect at the same ``pix_sof``. An APPLY write that arrives after frame F
has started leaves ARM at 1 in that instance, which would then wait for
the 16-bit count to wrap. That instance must be disarmed by a write of
APPLY with ARM = 0, and the transfer repeated in all four with a later
frame number. Until then its strip runs with the previous configuration.
While ARM is 1 the staged registers refuse writes with SLVERR.


5 Port budgets
==============

This table gives the external delay of every port group, which is the
time that the chip may use outside the block. It is taken from the block's
sign-off limits and constraints and counts from the mean clock arrival at
the block's registers at the slow corner. The minimum input and output
delays are 0 ns. Every input is driven as by sg13g2_buf_4 and every output
drives 10 fF. The setup uncertainty is 0.22 ns and the hold uncertainty
50 ps, with 5% OCV.

===================================  =====  =====  ===========  ============
Ports                                Clock  Mode   Input delay  Output delay
===================================  =====  =====  ===========  ============
``pix_data``, ``pix_valid``,         clk    func   3.65 ns
``pix_sof``, ``pix_sol``
``res_*``                            clk    func                2.9 ns
``xw_in``, ``xe_in``,                clk    func   2.55 ns      2.55 ns
``xw_out``, ``xe_out``
``s_axi_*``                          aclk   func   7.3 ns       7.3 ns
``rst_n``                            clk    both   3.65 ns
``aresetn``                          aclk   both   7.3 ns
``scan_in[6:0]``, ``scan_out[6:0]``  clk    shift  16 ns        16 ns
``scan_in[7]``, ``scan_out[7]``      aclk   shift  16 ns        16 ns
===================================  =====  =====  ===========  ============

``scan_en`` and ``test_mode`` are constant in each mode and have no budget.
In the functional mode the chain ports carry no data, but the block's
constraints still time them at 2.9 ns against their clock, so that the
chain ends are constrained endpoints.

The exchange budgets are not a split of one cycle between two instances.
Each leaves 4.529 ns inside the block (7.299 ns less the 0.22 ns of
uncertainty and the 2.55 ns outside), so two blocks that both used their
share in full on one link would need 9.058 ns. The links close because
each end is a flop with only buffers to its pin, and the two-instance run
of section 8 checks them.


6 Power
=======

The block has one supply, VDD and VSS, which also feeds the SRAM arrays.
Its grid is listed in this table. The block's supply pins are its
TopMetal1 straps, and it uses no layer above TopMetal1.

=========  ==========  ==========  ==================  =============================
Layer      Direction   Width (um)  Pitch (um)          Use
=========  ==========  ==========  ==================  =============================
Metal1     horizontal  0.44        one row (3.78)      cell rails
Metal5     horizontal  2.00        68.04, and 15.12    straps, crossing the SRAMs'
                                   over the SRAMs      Metal4 supply pins
TopMetal1  vertical    4.00        60.48               straps and supply pins
TopMetal2                                              left to the chip
=========  ==========  ==========  ==================  =============================

The chip's grid on TopMetal2 connects down to the TopMetal1 straps wherever
it crosses them.

Static IR drop is limited to 3% per rail at the cells. The drop of the
chip's grid down to the block's TopMetal1 pins adds to the drop inside the
block, so the budget is shared: the block takes 1.5% per rail from its own
pins, and the chip's grid must hold its drop to those pins within the
other 1.5%.


7 Hand-off views
================

``make views`` builds the hand-off views from the finished block and writes
them under ``build/ventoux_mac/views/``. They are listed in this table.

==============  =============================================================
View            Content
==============  =============================================================
GDS             complete layout, with the standard cells and the SRAMs
                merged
LEF             abstract of the outline, the pins and the supply pins
Liberty         timing models of the ports with the clock tree inside, at
                slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
                (1.32 V, -40 C)
netlist         routed netlist with the scan chains stitched
SPEF            parasitics of the routed block at the slow, typical and fast
                corners
SDC             functional-mode constraints with which the models are built,
                without the driving cells of the inputs, because the
                neighbors' own cells drive them at chip level
pin-order file  every signal pin by edge, with its offset from the die's
                south-west corner, layer and direction, for the neighbors
==============  =============================================================

The project's own check compares the port timing of each Liberty model
with the routed block's own timing before hand-over (section 9). The LEF
abstract carries no antenna figures, so the chip must protect the nets that
cross the block's edge with antenna diodes of its own.


8 Two-instance timing
=====================

The block is ready for hand-over when it signs off and a timing run of two
abutted instances meets setup and hold on the exchange links. The run
(``make check-abutted``) joins a west and an east instance pin to pin on
both links, drives both from one ``clk`` and one ``aclk`` with propagated
clocks, and times the functional mode with the block's uncertainties and
5% OCV. It is made from the routed netlists with their parasitics and
again from the Liberty models, in the cases of this table.

==================  ======  ===============
Block from          Corner  Judged
==================  ======  ===============
netlist and SPEF    slow    setup and hold
netlist and SPEF    fast    hold
Liberty model       slow    setup and hold
Liberty model       fast    hold
==================  ======  ===============

Every path through ``xw_in`` and ``xe_in`` of the pair, in both directions,
must have a slack of 0 ns or more.


9 Measured figures
==================

This table lists the figures of the finished block that the chip depends
on, with their targets. The measured values are given in the README of the
block.

=======================================  ===============================  ==============
Figure                                   Target                           Measured
=======================================  ===============================  ==============
pixel latency D                          2L + 216 cycles, at most         see the README
                                         3L + 40
480-row strip at L = 176                 under 0.7 ms (95,899 cycles)     see the README
clock insertion delay, clk and aclk      2.2 to 2.7 ns                    see the README
clock skew                               0.6 ns or less                   see the README
exchange links, setup slack at slow      0 ns or more                     see the README
exchange links, hold slack at slow and   0 ns or more                     see the README
fast
Liberty port timing against the routed   within 3%                        see the README
block
static IR drop per rail, block share     1.5% or less from its pins       see the README
=======================================  ===============================  ==============
