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


1.3 Layouts
-----------

The block comes in three layouts of the one cell ``ventoux_mac``. The
drop-in and compact layouts are built from the two-port variant and the
same synthesized netlist, so their function, ports, registers, latency and
constraints are the same, and REVISION reads the same value in both
(section 10). The single-port layout is built from the single-port
derivative ("ventoux-mac specification", section 17), which holds its line
buffer in six single-port SRAMs. It has the same ports, registers, latency
and results as the other two, and differs in its self-test's fields for a
sixth macro and its cycle count (section 11) and in REVISION. This table
gives which layout serves which chip.

============  ======================  ===================  =====================================
Layout        Outline (um)            Die area (mm2)       Chip
============  ======================  ===================  =====================================
drop-in       1279.68 x 1599.60       2.047                the 137 MHz and 150 MHz chips
compact       1124.16 x 1405.20       1.580                the cost-reduced 150 MHz chip
single-port   1170.24 x 1462.80       1.712                the cost-reduced 150 MHz chip with
                                                           six single-port SRAMs
============  ======================  ===================  =====================================

A chip uses one layout for all four instances. The netlists of both
variants carry the cell name ``ventoux_mac``, and the chip's netlist,
timing and LVS cannot tell two cells of one name apart, so a chip holds
one variant only, never both.

Both keep the pins on the same edges and layers, in the same order along
each edge, and each east output at exactly the offset of the west input of
its bit. The offsets themselves differ, because the pin groups span the
same fractions of the shorter edges, so the two layouts cannot abut each
other. Each has its own pin-order file and hand-off views (section 7).
Release 1.6 builds both layouts again from its new netlist, with the
memory self-test (section 11), in the same outlines and with the same pin
order as release 1.5.

2 Clocks
========

``clk`` (150 MHz) and ``aclk`` (75 MHz) must come from one source, with
``aclk`` always half of ``clk`` and edge-aligned with it, so that ``aclk``
rises with every even ``clk`` edge. The block times the two as synchronous
clocks, with single-cycle paths and no synchronizer between its pixel
domain and its AXI domain. The chip must therefore keep their edges
aligned at the pins of every instance, within the skew between the
``clk`` and ``aclk`` pins of one instance that this table gives in ns.
The Liberty models carry port arcs only, so the chip's timing does not see
these paths. In scan shift both clocks run at 25 MHz from the tester,
edge-aligned.

===========  =======  ===================  ===================
Layout       Corner   ``aclk`` later by    ``clk`` later by
===========  =======  ===================  ===================
drop-in      slow     0.538                0.413
drop-in      fast     0.176                0.150
compact      slow     0.615                0.404
compact      fast     0.201                0.160
derivative   slow     0.662                0.423
derivative   fast     0.200                0.154
===========  =======  ===================  ===================

Each figure is the worst slack of the paths between the domains that the
skew takes from, with the sign-off constraints' uncertainty (0.22 ns
setup, 50 ps hold) and 5% derates already counted: a later ``aclk`` takes
from the hold of the ``clk`` to ``aclk`` paths and the setup of the
``aclk`` to ``clk`` paths, a later ``clk`` from the other two. Hold binds
in every row, so on any layout ``aclk`` may arrive at most 0.176 ns after
``clk`` and ``clk`` at most 0.150 ns after ``aclk``, the drop-in layout's
fast corner. The figures come
from ``make report-domain-skew`` on the sign-off's parasitics of each
layout (run 053), which also applies each figure as source latency and
finds the paths met there and missed at 10 ps more.

Release 1.6 is signed off at 6.666 ns on ``clk`` and 13.332 ns on ``aclk``
(run 040). Run 044 timed run 040's drop-in layout at 7.299 and
14.598 ns, the specification's own 137 MHz limits, with a worst setup
slack of +1.057 ns and a worst hold slack of +0.124 ns, so chips of
either speed grade can use the drop-in layout. The only items that run
044 fails are those that hold the periods to the
block's own 6.666 ns target. The compact layout serves the 150 MHz chip
only and was not timed at 137 MHz. The figures of release 1.6 in these
notes are measured at 150 MHz on the drop-in layout unless they name the
compact layout.

The clock tree of every instance has an insertion delay of 2.2 to 2.7 ns
at the slow corner, for every sink of both clocks, with at least 50 ps to
spare at both ends. This window matches the insertion delay of the frame
assembler, which drives the pixel input, and of the depth engine, which
takes the results, so that the chip can balance its clock to the three
without padding. The timing models include the tree, so the chip's timer
sees the block's insertion delay behind its clock pins.

The insertion delay of each clock at each corner, from the clock pin to
every register and SRAM clock pin, is given in this table in ns. It was
measured on the drop-in layout of run 040, the build of release 1.6, on
the sign-off's parasitics (``make check-clock-signoff`` in run 042),
without derates and with no driving cell on the clock pins. At the slow
corner the clk sinks stay 0.132 ns above the window's lower end and
0.117 ns below its upper end. The ten SRAM clock pins are the earliest clk
sinks, 0.187 ns ahead of the flops' mean at the slow corner.
The clk tree is split at its root into a free branch and a branch behind
the root gate (specification section 11.1). Both are balanced on one mean,
and gated registers are balanced with the free ones, so the figures hold
for every register whether its gates are open or not.

=====  =======  =====  =====  =====  =====
Clock  Corner   Min    Mean   Max    Skew
=====  =======  =====  =====  =====  =====
clk    slow     2.332  2.522  2.583  0.252
clk    typical  1.471  1.591  1.631  0.160
clk    fast     0.989  1.066  1.099  0.110
aclk   slow     2.512  2.527  2.536  0.024
aclk   typical  1.584  1.602  1.611  0.027
aclk   fast     1.072  1.083  1.089  0.017
=====  =======  =====  =====  =====  =====

The two branches of clk and the exchange registers are given in this
table, in ns, from the same run.

=======  ======================  ======================  ====================
Corner   Free branch, 185 flops  Gated branch, 5,318     Exchange flops, 132
=======  ======================  ======================  ====================
slow     2.505 to 2.559          2.433 to 2.583          2.505 to 2.514
typical  1.570 to 1.615          1.537 to 1.631          1.570 to 1.576
fast     1.053 to 1.099          0.989 to 1.099          1.053 to 1.057
=======  ======================  ======================  ====================

The compact layout's clk reaches its sinks from 2.321 to 2.595 ns at the
slow corner (mean 2.521, skew 0.274 ns), and its aclk from 2.478 to
2.504 ns; its SRAM clock pins lead the flops' mean by 0.184 ns, and its
exchange flops spread over 14 ps.

The clock pins' input capacitance is 2.9 to 3.1 fF on ``clk`` and 3.3 to
3.6 fF on ``aclk`` in the Liberty models of run 040, depending on the
corner and the edge (release 1.4: 4.2 to 4.3 fF and 3.2 to 3.5 fF).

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
2. Read FRAME_COUNT, which equals the number of the next frame (a read
   accepted at the edge after a frame mark returns the number of the frame
   that started there), and choose a frame number F ahead of it, modulo
   65,536. F = FRAME_COUNT + 1 leaves at least one whole frame for the next
   step.
3. Write APPLY with ARM = 1 and FRAME = F in every instance.
4. Once frame F has started, read APPLY in every instance and check that
   ARM has returned to 0. ARM still reads 1 until the transfer edge, the
   second or third ``clk`` edge after the ``pix_sof`` of frame F
   ("ventoux-mac interface", section 7), so the read is made at least two
   ``aclk`` cycles after that ``pix_sof``.

Because the four instances number frames alike, their staged sets take
effect at the same ``pix_sof``. An APPLY write with ARM = 1 that is
performed from the ``pix_sof`` edge of frame F on misses frame F and leaves
ARM at 1 in that instance, which would then wait for the 16-bit count to
wrap. A pixel-domain reset also restarts the frame count at 0, and one
asserted within two ``clk`` edges before a transfer can cut its pulse
(section 3), so the transfer is repeated after any pixel-domain reset. That instance must be disarmed by a write of
APPLY with ARM = 0, and the transfer repeated in all four with a later
frame number. Until then its strip runs with the previous configuration.
While ARM is 1 the staged registers refuse writes with SLVERR.


5 Port budgets
==============

This table gives the external delay of every port group, which is the
time that the chip may use outside the block. The specification counts it
from the mean clock arrival at the block's registers, at the corner being
timed. The minimum input and output delays are 0 ns. Every input is driven
as by sg13g2_buf_4 and every output drives 10 fF. The setup uncertainty is
0.22 ns and the hold uncertainty 50 ps, with 5% OCV.

===================================  =====  =====  ===========  ============
Ports                                Clock  Mode   Input delay  Output delay
===================================  =====  =====  ===========  ============
``pix_data``, ``pix_valid``,         clk    both   3.65 ns
``pix_sof``, ``pix_sol``
``res_*``                            clk    both                2.9 ns
``xw_in``, ``xe_in``,                clk    both   2.55 ns      2.55 ns
``xw_out``, ``xe_out``
``s_axi_*``                          aclk   both   7.3 ns       7.3 ns
``rst_n``                            clk    both   3.65 ns
``aresetn``                          aclk   both   7.3 ns
``scan_in[6:0]``, ``scan_out[6:0]``  clk    func   2.9 ns       2.9 ns
``scan_in[7]``, ``scan_out[7]``      aclk   func   2.9 ns       2.9 ns
``scan_in[6:0]``, ``scan_out[6:0]``  clk    shift  16 ns        16 ns
``scan_in[7]``, ``scan_out[7]``      aclk   shift  16 ns        16 ns
===================================  =====  =====  ===========  ============

``scan_en`` and ``test_mode`` are constant in each mode and have no budget.
In the functional mode the chain ports carry no data, but they are still
timed, so that the chain ends are constrained endpoints.

The exchange budgets are not a split of one cycle between two instances.
Each leaves 3.896 ns inside the block (6.666 ns less the 0.22 ns of
uncertainty and the 2.55 ns outside), so two blocks that both used their
share in full on one link would need 7.792 ns. The links close because
each end is a flop with only buffers to its pin, and the two-instance run
of section 8 checks them.


5.1 Hand-off constraints
------------------------

``make views`` writes one constraint file for each mode beside the other
views, ``ventoux_mac.func.sdc`` and ``ventoux_mac.shift.sdc``. They are
generated on the routed block by ``flow/handoff_sdc.tcl`` from the block's
own constraints of that mode, and say so in their first lines. Each file is
self-contained. It holds plain SDC commands with numbers, names only ports
and clocks, and reads no other file. The block's own constraints, by
contrast, compute the budgets in the timing session from the routed clock
tree and cannot be read without the sign-off tool's helper.

Each file holds the items of this table, in this order.

======================  ==================================================
Item                    Content
======================  ==================================================
clocks                  ``clk`` 6.666 ns and ``aclk`` 13.332 ns (func), both
                        40 ns (shift), rising at 0 and falling at half the
                        period, propagated; setup uncertainty 0.22 ns, hold
                        uncertainty 0.05 ns
mode                    ``scan_en`` and ``test_mode`` held at 0 (func) or
                        1 (shift) by case analysis
derates and rules       0.95 early and 1.05 late on cells and nets; fanout
                        of 8 at most
loads                   10 fF on every output
port delays             by clock, then by interface, ``-max`` and ``-min``
======================  ==================================================

The files hold no driving cell, as the Liberty models are built without
one. At chip level each input is driven by the neighbor's or the chip's
own cell.

The clocks are propagated, for three reasons. Read flat, with the block's
netlist and parasitics, the block's own tree then gives every register its
real arrival, whereas an ideal clock with one ``set_clock_latency`` would
give all of them the mean and move each port slack by its register's
distance from the mean (in run 040 up to 0.09 ns at the registers, and
0.19 ns at the SRAM clock pins, which run ahead). Used as the block's
budget with the Liberty models, the insertion delay is already inside the
models' arcs, which count from the clock pin, so a clock latency would be
counted twice.
The block's sign-off also times with propagated clocks, and the files are
checked against it (section 5.4).


5.2 Derivation of the port delays
---------------------------------

The block's constraints count each budget from the mean clock arrival at
the registers. The timing session takes this as the arrival at one
reference register: the clock pin of the rising-edge register whose
arrival is nearest to the mean at every corner. A delay given against that
pin starts at the clock's late arrival there for ``-max`` and its early
arrival for ``-min``. In the hand-off files every delay counts from the
clock edge at the clock port instead, so the reference arrival is written
into the number. It is added to an input delay and taken off an output
delay, because an input's data leaves the outside register that much later
and an output's data is captured that much later:

.. code-block:: text

   input  -max = D + A_late(slow)     input  -min = 0 + A_early(fast)
   output -max = D - A_late(slow)     output -min = 0 - A_early(fast)

Here D is the budget of section 5. ``-max`` takes the slow corner's
arrival and ``-min`` the fast corner's, because setup is judged at the slow
corner and the hold limit binds at the fast one. The arrivals are taken
with no driving cell on the clock ports, which is how the files are read.
A driver on ``clk`` delays the whole tree, by about 28 ps with
sg13g2_buf_4, and the block's registers with it, so the port slacks do not
change.

The reference registers of run 040's drop-in layout and their arrivals,
in ns, are listed in this table. The same figures stand in the header of
each file. The compact layout's files have their own reference registers
and arrivals (section 7).

=====  =========================================================  ==========  =========  ==========  =========
Clock  Reference register clock pin                               Slow early  Slow late  Fast early  Fast late
=====  =========================================================  ==========  =========  ==========  =========
clk    ``u_classifier.class_difference[34]$_DFF_P_/CLK``          2.3892      2.6407     1.0117      1.1182
aclk   ``u_register_file.staged_q[213]$_SDFFE_PP0P_/CLK``         2.3867      2.6379     1.0255      1.1335
=====  =========================================================  ==========  =========  ==========  =========

The functional-mode file then holds the delays of this table, in ns.

===================================  =====  =======  =======  ========  ========
Ports                                Clock  In -max  In -min  Out -max  Out -min
===================================  =====  =======  =======  ========  ========
``pix_*``, ``rst_n``                 clk    6.2907   1.0117
``res_*``                            clk                      0.2593    -1.0117
``xw_in``, ``xe_in``                 clk    5.1907   1.0117
``xw_out``, ``xe_out``               clk                      -0.0907   -1.0117
``s_axi_*``, ``aresetn``             aclk   9.9379   1.0255   4.6621    -1.0255
``scan_in[6:0]``, ``scan_out[6:0]``  clk    5.5407   1.0117   0.2593    -1.0117
``scan_in[7]``, ``scan_out[7]``      aclk   5.5379   1.0255   0.2621    -1.0255
===================================  =====  =======  =======  ========  ========

The shift-mode file holds the same delays but for the chain ports, which
are 18.6407 ns in and 13.3593 ns out on ``clk`` and 18.6379 ns in and
13.3621 ns out on ``aclk``, with the same ``-min`` values.

A negative output delay is expected. The outside register that captures
an exchange output is clocked at the mean arrival, 2.6407 ns after the edge
at the clock port, so more than the 2.55 ns budget is already spent in
the tree, and the file gives 2.55 - 2.6407 = -0.0907 ns. Likewise the
``-min`` of -1.0117 ns says that an output must not change until
1.0117 ns after the edge at the clock port, when the outside register is
clocked at the fast corner.


5.3 Other corners
-----------------

A file carries one number for each delay, while the tree's arrival depends
on the corner. The numbers are exact for setup at the slow corner and hold
at the fast corner. For setup at the fast corner and hold at the slow
corner, the reference arrival moves by the difference of the columns of
the table in 5.2, which for ``clk`` is 1.523 ns late and 1.378 ns early.
The inputs are then pessimistic by that much and the outputs optimistic by
that much, as the check of 5.4 shows. To time either case exactly, the
chip must rewrite the delays with that corner's arrival by the formulas of
5.2, for example an input ``-min`` of 2.3892 ns and an output ``-min`` of
-2.3892 ns on ``clk`` for hold at the slow corner.

The derates in the files are the block's sign-off derates. Read flat, they
apply as in the block's sign-off. With the Liberty models, which are
written without derates, the chip applies its own.


5.4 Check
---------

``make check-handoff-sdc`` proves the two files against the block's own
constraints and against the sign-off. For each mode it times the routed
netlist with its slow and fast parasitics twice, once with the block's
constraints (without the driving cells, as the views take them) and once
with the hand-off file. It then writes the hand-off file afresh on the
layout and parasitics of the sign-off run, with the same script, and times
it there with sg13g2_buf_4 on the data inputs as the sign-off drives them.
Each session reads the Liberty views of the cells and the SRAM at the slow
and fast corners. The check fails when one of the rules of this table is
broken.

=================================  ==================================================
Rule                               Requirement
=================================  ==================================================
plain commands                     every command of the hand-off file is an SDC
                                   command, with no variable, file or computation
names                              reading either file gives no warning, so every
                                   object named exists
constrained                        ``check_setup`` finds no unconstrained endpoint,
                                   no port without a delay and no unclocked
                                   register, and no port has a hold check without
                                   a setup check or the reverse
parasitics                         every net is annotated, so the parasitics belong
                                   to the netlist
port groups                        every port falls in one of the groups below
port slacks                        for every port, the worst setup slack at slow and
                                   the worst hold slack at fast from the hand-off
                                   file are within 5 ps of those from the block's
                                   constraints
sign-off                           each group's worst setup slack at slow and hold
                                   slack at fast on the sign-off's layout is within
                                   5 ps of the sign-off's own report
=================================  ==================================================

The groups are ``pix_*``, ``rst_n`` and ``aresetn``, ``res_*``,
``xw_in``, ``xe_in``, ``xw_out``, ``xe_out``, the AXI inputs and outputs,
``scan_in`` and ``scan_out``, and the clocks and mode ports, which have
no slack.

The tolerance is 5 ps. On the same netlist and parasitics the files agree
to the 0.1 ps to which the hand-off numbers are written. Against the
sign-off the reference register can differ, because the sign-off chooses
it in one session for each corner, and that moves a group by up to 3 ps. A
budget or arrival taken at the wrong corner or edge moves a port by 100 ps
or more.

The sign-off lists only the worst path to each endpoint. A group's
sign-off figure is therefore the worst of those paths that end at its ports
(outputs) or start at them (inputs), and the hand-off session's paths are
reduced in the same way before the two are compared.

The shipped files take their arrivals from the block's own parasitics,
which are also the hand-off SPEF views, so that a chip that reads the block
flat gets delays that fit the tree it times. The sign-off extracts the
layout again with its own rules. The check prints the difference between
the delays of the two files, which is the difference of the two
extractions at the reference register.

``make check-handoff-sdc-selftest`` runs the check on two broken copies of
the functional file, one with the setup delay of ``pix_data[5]`` raised by
0.1 ns and one with ``res_sol`` misspelled in its setup delay. The check
must fail on both, on that port.

In run 042, on the drop-in layout of release 1.6, every port of both
modes agreed with the block's constraints to 0.1 ps at setup and at hold,
and the two broken copies failed as intended. The file written on the
sign-off's layout agreed with the sign-off's report as this table shows,
in ps (hand-off less sign-off, functional mode). The setup of the pixel
inputs sits at the 5 ps tolerance (+5.0 ps), where the two sessions
choose different reference registers. The shift mode gave the same
figures within 0.1 ps, but 0.0 ps for the setup of the AXI outputs and
the resets, and +0.4 ps for the hold of the resets. The compact layout's
files passed the same check. In the shift mode the check compared no setup figure of
the AXI inputs with the sign-off, because the sign-off's report lists no
worst path that starts at them.

==============  ===========  ==========
Group           Setup, slow  Hold, fast
==============  ===========  ==========
``pix_*``       +5.0         -0.1
resets          +4.9         -0.1
``res_*``       -2.8         +0.7
``xw_in``       +4.9         -0.1
``xe_in``       +4.9         -0.0
``xw_out``      -2.9         +0.7
``xe_out``      -2.9         +0.6
AXI inputs      +1.9         +0.4
AXI outputs     +0.4         +0.2
``scan_in``     +4.9         -0.0
``scan_out``    -2.8         +0.6
==============  ===========  ==========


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

The supply pins are the full-height TopMetal1 straps, 4.00 um wide, from
11 um to 1,588 um above the die's south edge. Each net has a strap every
60.48 um, and the two nets alternate every 30.24 um: the first VSS strap
starts 38.32 um and the first VDD strap 68.56 um from the die's west edge
(22 VSS and 21 VDD straps). The compact layout has the same grid on its
own outline, with 18 straps of each net from 11 um to 1,392 um above the
die's south edge. The chip's grid on TopMetal2 connects down to
the TopMetal1 straps wherever it crosses them, so its straps must run
across them, east to west, at a pitch that gives every strap a via.

Static IR drop is limited to 3% per rail at the cells. The drop of the
chip's grid down to the block's TopMetal1 pins adds to the drop inside the
block, so the budget is shared: the block takes 1.5% per rail from its own
pins, which its sign-off judges, and the chip's grid must hold its drop to
those pins within the other 1.5%.


7 Hand-off views
================

``make views`` builds the hand-off views of the drop-in layout from the
finished block and writes them under ``build/ventoux_mac/views/``.
``make LAYOUT=compact views`` writes those of the compact layout under
``build/ventoux_mac-compact/views/``, and ``make LAYOUT=sp views`` those
of the single-port derivative under ``build/ventoux_mac-sp/views/``. The
three folders hold the same set of views under the same file names, which
are listed in this table. The hand-off SDC files of the layouts hold the
same commands, ports and budgets; their delays differ by the reference
arrivals of each layout's own tree (section 5.2).

==============  =============================================================
View            Content
==============  =============================================================
GDS             complete layout, with the standard cells and the SRAMs
                merged
LEF             abstract of the outline, the pins and the supply pins, with
                the antenna figures of every signal pin (section 7.1)
Liberty         timing models of the ports with the clock tree inside, at
                slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
                (1.32 V, -40 C)
netlist         routed netlist with the scan chains stitched
SPEF            parasitics of the routed block at the slow, typical and fast
                corners
SDC             self-contained constraints of the functional and the scan
                shift mode, ``ventoux_mac.func.sdc`` and
                ``ventoux_mac.shift.sdc`` (section 5.1)
pin-order file  every signal pin by edge, with its offset from the die's
                south-west corner, layer and direction, for the neighbors
==============  =============================================================

The project's own check compares the port timing of each Liberty model
with the routed block's own timing before hand-over (section 9).


7.1 Antenna figures
-------------------

Every signal pin of the LEF abstract carries the antenna figures of the
block's side of its net, so that the chip's router can judge each net that
crosses the edge as a whole. The statements are listed in this table.

=======================================  ==================  ==================================
Statement                                Pins                Content
=======================================  ==================  ==================================
``ANTENNAGATEAREA``, with                every input         sum of the gate areas of the cell
``ANTENNAMODEL OXIDE1``                                      inputs on the pin's net
``ANTENNADIFFAREA``                      every output, and   diffusion area of the driving cell
                                         inputs with an      and of each antenna diode
                                         antenna diode       (sg13g2_antennanp) on the net
``ANTENNAPARTIALMETALAREA``,             every pin with a    area on each layer of the wires
``ANTENNAPARTIALCUTAREA``                load                and vias that reach the pin
                                                             through that layer and the layers
                                                             below it
``ANTENNAPARTIALMETALSIDEAREA``,         every pin with a    side areas, and the largest ratios
``ANTENNAMAXAREACAR``,                   load                that the net reaches inside the
``ANTENNAMAXSIDEAREACAR``,                                   block
``ANTENNAMAXCUTCAR``
=======================================  ==================  ==================================

The router's abstract writer gives these figures. ``make views`` then
recomputes the gate, diffusion, metal and cut areas of every pin from the
routed block and the cells' own LEF, and stops if any of them differs from
the abstract by more than 1% or 0.01 um2, whichever is larger (0.0001 um2
for gate and diffusion areas). A pin that the writer leaves bare gets the
recomputed figures instead. The partial areas are those of the metal and
cuts that the chip's wire on a layer is joined to while that layer is made,
so a layer counts only the shapes that reach the pin through it and the
layers below. The writer leaves the pin shape itself (0.2 um2) out of them,
while recomputed figures include it. Side areas and ratios are passed on as
the writer gives them.

The 26 AXI inputs that no register reads (``s_axi_awprot``,
``s_axi_arprot``, address bits 1 and 0, data bits 16 to 30 and
``s_axi_wstrb[2]``, see "ventoux-mac interface", sections 1.5 and 5) reach
no cell and no wire inside the block, so they carry no figures.

The chip's router must check every net that crosses the block's edge with
its own wires and these figures together, layer by layer, and repair any
violation on its side of the pin, with a diode or a change of layer. The
block's side meets the kit's ratios on its own, but several inputs already
come close to the cumulative ratio of 200 inside the block (see their
``ANTENNAMAXAREACAR``), so a chip wire that joins such a pin before the
chip's driver is joined to it can exceed the limit.

The exchange links need no such check. Where an exchange output reaches
its driving cell only through Metal4 or Metal5, the abutted pins join the
output's Metal3 to the neighbor's input before any diffusion of the driver
is joined to it. Every exchange input therefore has an antenna diode
(sg13g2_antennanp) beside its pin, whose diffusion protects the joined
wires as soon as Metal3 is made. The diode shows in the input's
``ANTENNADIFFAREA``. The outer exchange inputs of the end instances are
protected in the same way.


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
must have a slack of 0 ns or more. Each of the 33 bits of both links is
judged on its own, and a failing link is named by instance, port and bit
(for example ``west/xe_out[12] to east/xw_in[12]``). ``make
check-abutted-selftest`` plants one failing link in copies of the SPEF and
of the views and passes only when the check fails on exactly that link.


9 Measured figures
==================

This table lists the figures of the finished block that the chip depends
on, with their targets. Every figure of the drop-in layout comes from run
040, the release build of release 1.6 at 150 MHz, from the sign-off command
or from the project's own check named in the last column, run on the same
layout in run 042. The compact layout's figures follow the table.

==========================================  =======================  ================================  ==================
Figure                                      Target                   Measured                          Source
==========================================  =======================  ================================  ==================
pixel latency D                             3L + 40 cycles or less   2L + 216 cycles, on every result  testbench
480-row strip at L = 176                    under 95,899 cycles      85,031 cycles (0.567 ms)          sign-off
clk insertion delay, slow corner            2.2 to 2.7 ns, every     2.332 to 2.583 ns                 clock check
                                            sink 50 ps inside
aclk insertion delay, slow corner           as clk                   2.512 to 2.536 ns                 clock check
clock skew, clk and aclk, slow corner       0.6 ns or less           0.252 ns and 0.024 ns             clock check
exchange flops' spread, slow and fast       about 30 ps              9 ps and 4 ps                     clock check
exchange links, setup at slow               0 ns or more             4.176 ns (netlists),              two-instance check
                                                                     4.260 ns (models)
exchange links, hold at fast                0 ns or more             0.431 ns (netlists),              two-instance check
                                                                     0.504 ns (models)
exchange links, hold at slow                0 ns or more             1.100 ns (netlists),              two-instance check
                                                                     1.281 ns (models)
Liberty port timing against the routed      within 3%                724 of 724 at slow, typical       Liberty check
block                                                                and fast
static IR drop per rail, block share        1.5% or less             0.073%, worse rail                sign-off
                                                                     (0.87 mV)
power, workload, typical corner             69.1 mW or less          66.9 mW                           sign-off
power, memory self-test, typical corner     69.1 mW or less          17.5 mW                           power modes
memory self-test                            every macro and fault    5,638 cycles; 17 of 17 fault      fault bench
                                            case found               cases on the routed netlist
==========================================  =======================  ================================  ==================

The compact layout's figures come from the same runs, by the same checks.
They are given in this table where they differ from the drop-in layout's;
the pixel latency, the strip's cycles, the self-test's cycles and fault
cases and the Liberty arcs (724 of 724 within 3% at each corner) are the
same.

==========================================  ================================
Figure                                      Compact layout (run 040)
==========================================  ================================
clk insertion delay, slow corner            2.321 to 2.595 ns
aclk insertion delay, slow corner           2.478 to 2.504 ns
clock skew, clk and aclk, slow corner       0.274 ns and 0.026 ns
exchange flops' spread, slow and fast       14 ps and 6 ps
exchange links, setup at slow               3.994 ns (netlists),
                                            4.094 ns (models)
exchange links, hold at fast                0.540 ns (netlists),
                                            0.615 ns (models)
exchange links, hold at slow                1.369 ns (netlists),
                                            1.570 ns (models)
static IR drop per rail, block share        0.088%, worse rail (1.05 mV)
power, workload, typical corner             67.4 mW
power, memory self-test, typical corner     18.0 mW
data transition, worst input, slow          0.566 ns (drop-in 0.568 ns),
                                            within the 0.60 ns limit
==========================================  ================================

The exchange-link figures are the worst of both links in both directions,
from the routed netlists with their parasitics and from the Liberty
models (section 8). The clock pins' capacitances and the supply pins are
given in sections 2 and 6.

Every one of the 2,172 arcs of the drop-in layout's Liberty models lies
within 3% of the routed block's own timing. The largest error is 0.31
times the allowed one, on the setup of ``s_axi_araddr[3]`` at the typical
and fast corners (0.38 times on the compact layout), and no arc passes
only on the 0.3 ps floor near zero. The models are written with each
input of a gate timed alone, as the chip's timer times it, and with the
port buffers within 40 um of their pins, since a model carries a port's
own net as a lumped pin capacitance. Each corner's model is written in a
session of its own, with only that corner loaded, so the fast model
carries the fast corner's clock-to-output delays.


9.1 Power by operating mode
---------------------------

Most of the block's power goes to its clock trees and the clock pins of its
registers, so it depends mainly on which clock gates are open. The 34
clock gates (specification section 11.1) pass the clock only while their
registers can change: pixels, results or halo words in flight, a register
write, a frame mark, a memory self-test, or a reset. The root gate of clk
closes while the block is disabled, and with it every clk gate below it;
the tap input register clocks only for a line that may be accepted. Of
the 6,077 registers and the four clocked spares, 273 run on the free
clocks (185 on clk and 88 on aclk), among them the 132 exchange pin
registers, the self-test's BUSY and request registers and the spares.
These registers and the free branches of the clock trees set a floor of
about 2.9 mW when the block is disabled, which only stopping clk and aclk
at chip level removes.

The modes measured are listed in this table. In each of them clk runs at
150 MHz and aclk at 75 MHz, and ``scan_en`` and ``test_mode`` are 0.

=================  ===========  ===========================================
Mode               clk / aclk   What runs
=================  ===========  ===========================================
workload           running      one 480-row frame at L = 176, rows 200 to
                                219: pixels in 160 of every 176 cycles,
                                results and exchange words out
blanking           running      enabled and configured, after the frame's
                                tail rows and the last register access,
                                ``pix_valid`` 0
disabled           running      configured with CTRL.ENABLE 0, resets
                                released, ``pix_valid`` 0
disabled, pixels   running      as disabled, with the same frame of pixels
                                and exchange words arriving
reset              running      ``rst_n`` and ``aresetn`` held low
self-test          running      as disabled, with a memory self-test
                                started 200 cycles before the window and
                                running through it
=================  ===========  ===========================================

The power of each mode at the typical corner (1.20 V, 25 C) is given in this
table, with the targets. "Gates open" is the share of the edges at
its clock input that a clock gate passes, averaged over the 35 gates; a
gate behind the closed root sees no edge and counts as closed. The clock
tree share counts the clock buffers and the clock gates, and the SRAM
share counts the five SRAMs. The last column gives release 1.5's drop-in
layout (run 032, release 1.4's layout) for comparison.

=================  ==========  =====  ========  =========  =======  ==========  =====  ======  ===========
Mode               Gates open  Total  Internal  Switching  Leakage  Clock tree  SRAMs  Target  Release 1.5
                   (%)         (mW)   (mW)      (mW)       (uW)     (%)         (%)    (mW)    (mW)
=================  ==========  =====  ========  =========  =======  ==========  =====  ======  ===========
workload           63.0        68.67  56.92     11.75      9.0      17.9        27.4   69.1    68.00
blanking           8.2         3.42   2.62      0.78       9.0      51.9        0.0    4.0     3.24
disabled           0.0         2.86   2.29      0.56       9.1      47.9        0.0    3.0     2.69
disabled, pixels   11.5        3.15   2.55      0.59       9.1      43.8        0.0    3.5     2.98
reset              45.7        11.50  9.44      2.05       9.1      40.2        0.0            10.91
self-test          12.7        17.53  15.02     2.49       9.1      15.3        58.1   69.1
=================  ==========  =====  ========  =========  =======  ==========  =====  ======  ===========

Every target is met. The workload target applies to sign-off's figure
over the whole workload run (66.86 mW, below). In blanking the root gate stays open, because a
frame mark and its column 0 can come in any cycle while the block is
enabled, and the clock tree below it runs. In the disabled modes the free
branch of clk, the aclk tree, the exchange pin registers and the gates'
open registers run; in the disabled mode the clock tree draws 1.37 mW
(1.24 mW in release 1.5). During the self-test the five SRAMs draw
10.19 mW, the line buffer's registers that feed and capture them most of
the rest, and the window, fill, CORDIC and result registers stay gated.
The spare cells' leakage is part of every figure. In reset
every gate in front of registers that reset is open for the whole reset.

A vertical blanking interval starts with the frame's two tail rows, which
leave within 2L + 376 cycles of the last row's ``pix_sol`` at about the
workload's power. The rest of the interval draws the blanking figure.
Pixels arriving at a disabled block add 0.29 mW. It is drawn by the tap
input register, whose gate passes only the edges after each line mark
there, and by the input logic, the line marks and the gates' open
registers that watch the pins. ``make power-split`` on run 040's drop-in
layout puts 0.17 mW of that rise in the pixel input unit, 0.11 mW in the
logic outside the units and 0.01 mW in the clock tree.

Each figure comes from a zero-delay simulation of the routed netlist with the
kit's cell models (``make power-modes``). The testbench's own cases drive the
block, and the simulation fails on any mismatch of the testbench up to the end
of the window. The dump covers every cell pin over a window of 3,520 cycles
(20 line periods), and the timing session annotates 100% of the 122,101 pins
from it. Power is computed with the functional constraints, the typical
Liberty models and the routed parasitics at the typical corner. Glitches are
not counted. The SRAM figures rest on the kit's typical Liberty model of the
SRAM and are estimates. The SRAM clocks run in every mode, but that model
gives a clock edge no power while the SRAM's ports are disabled, so the idle
modes show only the SRAMs' leakage (0.8 uW). The clock sources, the drivers
of the inputs and the chip's grid are outside these figures.

The figures are those of run 040's drop-in layout (``make power-modes``
in run 042, and again on run 040's build). Its workload window gives
68.67 mW, 2.7% above the 66.86 mW that sign-off measured on the same build
over the whole workload run, which also holds the configuration, the
pipeline fill and the tail rows at lower activity. Windows of rows 40, 200
and 400 of an earlier build read between 1.9% and 2.6% above that build's
sign-off figure.

The compact layout (run 040, ``make LAYOUT=compact power-modes`` in run
042) draws 3.56 mW in blanking, 2.93 mW disabled, 3.22 mW disabled with
pixels and 18.02 mW during the self-test, against the same limits of 4.0,
3.0, 3.5 and 69.1 mW; its disabled figure lies 0.07 mW inside the limit.
Its workload power is 0.50 mW higher than the drop-in layout's (67.37
against 66.86 mW by sign-off), mostly in switching on its longer wires
(323.6 against 298.9 pF at the slow corner). Its power was not split by
unit in this release.


9.2 Single-port derivative
--------------------------

The single-port derivative (run 048, ``make LAYOUT=sp power-modes`` on the
same build) draws 66.86 mW in the workload by sign-off, the same as the
drop-in layout, and 3.45 mW in blanking, 2.92 mW disabled, 3.23 mW
disabled with pixels and 26.85 mW during the self-test, against the limits
of 4.0, 3.0, 3.5 and 69.1 mW. Its disabled figure lies 0.08 mW inside the
limit. Its six macros take 20.18 mW of the workload window against the
drop-in's 18.85 mW, and 19.58 mW of the self-test window against 10.19 mW.
Its placed area is 948,536 um2 against the drop-in's 1,138,632 um2, of
which 296,930 um2 and 481,335 um2 are macros ("ventoux-mac specification",
section 12.8). Setup slack reads +0.586 ns at the slow corner and hold
+0.122 ns at the fast corner, and the static IR drop 0.051%.


10 Revisions
============

10.1 Reading REVISION
---------------------

Software tells the releases of the block apart by REVISION at 0x020
("ventoux-mac interface", section 5). BASE, in bits 7 to 4, counts the
bases built from the RTL on new base masks, and METAL, in bits 3 to 0,
counts the metal revisions of one base. A METAL value names a layout only
together with its BASE, so software should compare the whole byte. The
releases read the values given in this table.

=======  ========  ====  =====  ===================================
Release  REVISION  BASE  METAL  Made as
=======  ========  ====  =====  ===================================
1.3      0x00      0     0      base
1.3.1    0x01      0     1      metal revision of release 1.3
1.4      0x10      1     0      base
1.5      0x10      1     0      base, drop-in and compact layouts
1.6      0x20      2     0      base, drop-in and compact layouts
1.7      0x20      2     0      release 1.6's bases, drop-in and
                                compact layouts
1.7      0x30      3     0      base, single-port derivative
=======  ========  ====  =====  ===================================

Release 1.5's drop-in layout is release 1.4's layout, and its compact
layout is built from the same RTL, so both read 0x10. Release 1.6 adds the
memory self-test to the RTL and rebuilds both layouts from the new
netlist, so both read 0x20. Release 1.7 keeps both as released and adds
the single-port derivative as base 3, which reads 0x30. BASE numbers are
unique across both variants, so REVISION tells a two-port part from a
single-port one. Within one variant REVISION tells the function of a part,
not its layout, and the chip's own identification tells the drop-in and
compact layouts apart.

STATUS.STAGED_LOCKED is present in release 1.3.1 and from release 1.4 on,
and reads 0 in release 1.3. MBIST at 0x024 is present from release 1.6
on, and a read of it in earlier releases completes with SLVERR. Releases 1.2 and earlier have no REVISION
register, and a read of 0x020 completes with SLVERR and returns 0.

10.2 Metal revisions
--------------------

Every base from release 1.3 on is made for changes in metal and via
layers alone, so that a fault found after its base masks are made can be
fixed without new base masks.

A metal revision changes only Metal1 to Metal5 and Via1 to Via4. No cell
of the base is added, removed, moved or resized, the power grid is
untouched, and the pins, the outline and the pin-order file stay as they
are. It connects spare cells, which stand in 55 groups within about
150 um of every point of the standard-cell area, and the four clocked
spare flops on the free ``aclk`` and ``clk`` nets ("ventoux-mac
specification", section 12.5). ``eco/base.fingerprint`` holds checksums of
the base's cells and of every base layer of its GDS, and a metal revision
is made only on a rebuilt base that matches it, so its GDS fits the base
masks already made. Each revision's record gives the masks that it
changes, from a layer-by-layer comparison of its GDS with the base's.

Metal revisions of base 2, release 1.6's, start from its two new bases,
and a metal revision of base 1 applies to release 1.5's masks only. Metal
revisions of one base are numbered in one sequence across both
layouts. A change made in both layouts takes one METAL number, the same in
both, so that REVISION names the same function in either; a change made
in one layout alone takes the next free number, which the other layout
then never uses. Each layout has its own base masks and its own
fingerprint, ``eco/base.fingerprint`` for the drop-in layout and
``eco/compact.fingerprint`` for the compact layout (``make LAYOUT=compact
check-base``), and the compact layout's 42 spare groups lie within 135 um
of every point of its rows. Metal revisions of base 3, the single-port
derivative, start from its own base, with a fingerprint of its own taken
from its release build, and are numbered in a sequence of their own.

A metal revision of the drop-in layout is written as two files, ``eco/NAME.tcl``
(the change on the routed database) and ``eco/NAME.patch`` (its RTL, model
and case changes), and built with ``make signoff METAL_ECO=NAME``. That
rebuilds the base, checks it against ``eco/base.fingerprint``, applies the
patch to a copy of the sources, runs the script on the base's routed
database, writes the views again and signs off the result with
``signoff/ventoux_mac_eco.toml`` (the same limits, with ports, pins, pin
order, outline, placement and base layers frozen). The
``eco-bench``, ``eco-metal``, ``eco-views``, ``eco-signoff``,
``eco-checks`` and ``eco-masks`` targets run the steps one by one. The
flow builds metal revisions on the drop-in layout only; one of the
compact layout needs its own configuration beside
``signoff/ventoux_mac_eco.toml``, with the compact layout's fingerprint
and frozen base. Neither layout of base 1 or base 2 has a metal revision
yet.

Release 1.3.1 is the first metal revision, on the base of release 1.3. Its
patch and script are in the commit of tag ``v1.3.1``, from which
``make signoff`` rebuilds both layouts, and they left the head when its
function became part of the RTL of release 1.4. It changes the masks of Metal1
to Metal5 and Via1 to Via4, and no other (``make eco-masks``, run 017).
Its hand-off views are written again from its own layout: the GDS, the
netlist, the three Liberty models and the SPEF files. The LEF and the
pin-order file come out byte-identical to release 1.3's, and the hand-off
SDC files are release 1.3's, since a metal revision leaves the chip's
constraints as they are; the hand-off check times them on the new layout
within its 5 ps. The figures of release 1.3.1, measured at 137 MHz in
run 017, are given beside those of release 1.3 in its run record ("Runs
017 and 018: release 1.3.1", section Figures). They match release 1.3's
to 0.01 mW but for two: ``aclk`` reaches its sinks from 2.447 to
2.484 ns at the slow corner, and every arc of the Liberty models lies
within 3% of the routed block, because the change's paths move the two
address arcs that release 1.3 had outside 3% away from zero.


11 Production test
==================

Scan does not reach the line-buffer SRAMs, so the production test
runs the block's memory self-test ("ventoux-mac specification", section
5.6) in every instance, after the scan patterns, with ``scan_en`` and
``test_mode`` at 0 and both clocks running in ``func`` mode. The test runs
at the pixel clock, so it also checks the paths between the line buffer's
registers and the macros at speed. The sequence for each instance is
given in this table.

====  =====================================================  ======================================
Step  Action                                                 Expected
====  =====================================================  ======================================
1     hold ``rst_n`` and ``aresetn`` low for at least four   every register at its reset value
      cycles of each clock, then release them (section 3)
2     keep the pixel inputs idle and CTRL.ENABLE at 0, its   no frame in progress
      reset value
3     write 0x0000_0001 to MBIST (0x024), START alone        OKAY
4     wait at least 5,640 ``clk`` cycles (37.6 us at
      150 MHz, 41.2 us at 137 MHz)
5     read MBIST                                             0x0000_0002: DONE, no FAIL bit, BUSY
                                                             and REFUSED 0
====  =====================================================  ======================================

Any other value in step 5 fails the part: a FAIL bit names the failing
macro, and FIRST_MACRO and FIRST_ADDRESS give the first failing compare
("ventoux-mac interface", section 5.2). REFUSED set means that the START
met a frame or a pixel-domain reset and no test ran. The four instances
can run the test at once, from one AXI write each.

The test's fail path is checked by repeating steps 3 to 5 with an
injected fault. A write of 0x0000_FF13 (START, INJECT, INJECT_MACRO 4,
INJECT_ADDRESS 255) must end with 0x0004_FF42 (DONE, FAIL bit 4,
FIRST_ADDRESS 255, FIRST_MACRO 4), and a write of 0x0000_0003 (macro 0,
address 0) with 0x0000_0006.

11.1 Single-port derivative
---------------------------

The single-port derivative tests its six macros in the same way. Its
test runs 5,640 pixel clocks, two more than the two-port variant's, so the
result can be read from the 5,642nd cycle after the START
("ventoux-mac interface", section 5.3). The sequence for each instance is
given in this table.

====  =====================================================  ======================================
Step  Action                                                 Expected
====  =====================================================  ======================================
1     hold ``rst_n`` and ``aresetn`` low for at least four   every register at its reset value
      cycles of each clock, then release them (section 3)
2     read REVISION (0x020)                                  0x0000_0030: BASE 3, METAL 0
3     keep the pixel inputs idle and CTRL.ENABLE at 0, its   no frame in progress
      reset value
4     write 0x0000_0001 to MBIST (0x024), START alone        OKAY
5     wait at least 5,642 ``clk`` cycles (37.6 us at
      150 MHz)
6     read MBIST                                             0x0000_0002: DONE, FAIL bits 2 to 6
                                                             and 19 all 0, BUSY and REFUSED 0
====  =====================================================  ======================================

Any other value in step 6 fails the part, and bit 19 set names macro 5.
Step 2 tells the derivative from a two-port part, which reads 0x0000_0020.
The fail path is checked as above. A write of 0x0000_FF17 (START, INJECT,
INJECT_MACRO 5, INJECT_ADDRESS 255) must end with 0x000D_FF02 (DONE, FAIL
bit 19, FIRST_ADDRESS 255, FIRST_MACRO 5), a write of 0x0000_FF13 with
0x0004_FF42 and a write of 0x0000_0003 with 0x0000_0006, as in the
two-port variant.
