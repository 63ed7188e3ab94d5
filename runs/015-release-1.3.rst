.. ===========================================================================
.. 015-release-1.3.rst
.. Release 1.3: spare cells, metal revision, exact transfer edge
.. ===========================================================================

==========================================
Runs 015 and 016: release 1.3
==========================================

Release 1.3 makes the block ready for changes after its base masks are
made. It adds spare cells, four clocked spare flops, a metal-revision
register and a fingerprint of the routed base, fixes the staged-set
transfer edge in the specification, the model and the cases alike, and
holds the hold repair of the tree and route stages to its margin. Run 015
is the release build, made from an empty build folder with ``make finish
views`` at commit 8fc608f; a trial build of the same inputs
an hour earlier gave byte-identical DEF files at every stage. Run 016 is
``make signoff`` from a clean checkout of the release commit (section
"Run 016").

All figures are on sign-off's parasitics at the slow corner (setup) and
the fast corner (hold) unless a row says otherwise; power is at the typical
corner. The release 1.2 figures are those of run 013c.


Changes from release 1.2
========================

- RTL: REVISION at 0x020 with four METAL bits, each a tie-high and a
  tie-low cell and an and2 read gate (``rtl/revision_bit.sv``); synthesis
  keeps the twelve cells.
- Model and cases: the staged set is transferred at e + 2 for a frame mark
  on an ``aclk`` edge and at e + 3 for one between two, as the RTL does;
  the generator no longer avoids those edges, and 13 frames of ``config``
  test a staged write, an APPLY write and an APPLY read at the transfer
  edge and the ``aclk`` edges around it, for both phases (review row T1).
- Placement: 55 spare groups, 4 clocked spare flops, and the revision cells
  packed side by side (``flow/spares.tcl``, specification section 12.5).
- Tree and route stages: hold repair only below the margin.
- Checks: the floorplan check holds the spare groups, their reach, the
  clocked spares and the revision cells; the clock and hand-off SDC checks
  count the tied spare flops apart; the base fingerprint
  (``scripts/base_fingerprint.py``).
- Sign-off configuration split into ``ventoux_mac.toml`` and the shared
  ``ventoux_mac.common.toml``.


Spare cells
===========

A first trial placed a group at the nearest legal place to each tile
centre. Four tiles over the SRAM column then put their groups against the
column's east edge, 7.6 um apart, and the channel between S2 and S3 got
none: the floorplan check found a point in that channel 505.9 um from the
nearest group. Groups now move only up or down within their own tile,
which takes them into a channel where the tile holds one, and a tile with
no free rows under its centre gets none. The figures of run 015 are given
in this table.

=========================================  ==================================
Figure                                     Run 015
=========================================  ==================================
tiles                                      7 x 9 of 179.93 x 175.14 um
groups                                     55, 19 cells each with ties
spare cells and area                       1,045 cells, 11,875 um2
share of placed cells and cell area        3.0% and 1.8%
farthest point from a group                133.3 um at (719.8, 360.5)
nearest-neighbour pitch                    mean 170.3 um, 139.9 to 180.0 um
clocked spares                             ``spare_aclk_0/1`` on chain 7,
                                           ``spare_clk_0/1`` on chain 2
=========================================  ==================================

.. figure:: ../doc/images/spares.png
   :width: 50%

   Spare groups (red) with their 150 um reach, clocked spares (blue) and
   revision cells (green), run 015.

The floorplan check's lines on run 015::

    PASS spare groups: 55 groups spare_g0 to spare_g54, each with its 19 cells
    PASS spare ties: every input on its own group's tie cells, every output open
    PASS spare coverage: largest distance to the nearest group centre 133.3 um at (719.8, 360.5), SPARE_REACH 150 um, 14797 points 10.00 um apart
    PASS clocked spare clocks: CLK on the nets of aclk and clk, clk spares on its free branch
    PASS clocked spare scan: SCE on scan_en, SCD driven, on chains 7, 7, 2, 2
    PASS revision pairs: each u_high and u_low abut in one row

The tied spare flops are unclocked registers to the timer (``There are 55
unclocked register/latch pins``). The clock check and the hand-off SDC
check failed on them at first; both now count a register whose clock pin
a cell without inputs drives apart, and fail on any other. Sign-off's own
checks needed no entry for the spares: structure, crossings, equivalence,
gate simulation and LVS passed with them.


Hold repair at the tree and route stages
========================================

In release 1.2 only the ECO repaired hold below its margin; the tree and
route stages padded every endpoint to the router's reserve of about
0.14 ns. With the same option at every stage the counts are those of this
table.

==============  ==================  ===============
Stage           1.2 (run 013c)      1.3 (run 015)
==============  ==================  ===============
tree            696                 298
global route    66                  40
ECO             74                  35
sign-off hold   +0.115 ns           +0.116 ns
==============  ==================  ===============


Liberty views
=============

Two arcs miss the 3% check; the other 2,152 pass::

    FAIL liberty slow: 1 of 718 arcs apart, e.g. s_axi_awaddr[11] setup: block -0.0097 ns, view -0.0089 ns, 8.5 %
    PASS liberty typical: 718 arcs within 3 % of the routed block, or 0.3 ps near zero
    FAIL liberty fast: 1 of 718 arcs apart, e.g. s_axi_araddr[5] setup: block 0.0373 ns, view 0.0390 ns, 4.4 %

The new synthesis moved these arcs close to zero (release 1.2 had
-0.461 ns and 0.100 ns), where a picosecond is more than 3%. Table
interpolation is not the cause: with ideal transitions at the tables' own
index points the view is 2.0 ps (``araddr[5]`` fall) and 0.9 ps
(``awaddr[11]`` fall) later than the netlist at every point. The model
session's paths match the check's stage by stage within 0.1 ps. The
difference comes from the model writer, which characterizes one input with
every other input at the design's transition limit (0.60 ns). In the read
and write address decoders two address bits meet in one gate, and the
timer carries the slower input's edge through it. Setting only
``s_axi_araddr[4]`` to 0.60 ns in the netlist moves the ``araddr[5]`` arc
by +1.64 ps, and ``s_axi_awaddr[10]`` moves ``awaddr[11]`` by +0.50 ps.
With every other input at the writer's transition, the netlist reproduces
the view within 0.15 ps on 25 of the 26 arcs that depend on another input.

The attempts are listed in this table.

=============================================  ==========================================
Attempt                                        Result
=============================================  ==========================================
views written by the sign-off timer            7 arcs apart at fast, among them the
                                               minimum clock-to-output of AXI outputs
                                               by 18 to 24%
writer session settings: joint inputs,         neither arc moves
case analysis on scan_en, input transitions
and drivers, port transition limits, fanout
design transition limit 0.30 ns in the         typical and fast pass; slow
model session                                  ``awaddr[11]`` still 0.5 ps apart (5.4%)
=============================================  ==========================================

The views keep the 0.60 ns transition limit of the hand-off. They are
pessimistic by up to 2.1 ps on the address inputs' setup, which the chip
can take as margin. The miss stands in ``signoff/pending``.


Function
========

The bench, coverage and mutants on the RTL of release 1.3 are given in
this table.

===============================  ====================  ====================
Figure                           1.2 (run 013c)        1.3 (run 015)
===============================  ====================  ====================
bench runs                       12 of 12              12 of 12
lines / branches                 99.68% / 97.25%       99.68% / 97.26%
mutants, all / control           28 of 30 / 17 of 20   26 of 30 / 17 of 20
===============================  ====================  ====================

The two new survivors are REVISION mutants (``u_revision_3.select`` stuck
at 0, and the REVISION word compare of ``u_revision_1`` moved to 0x024).
With every METAL bit at 0 each read gate gives 0 whatever its select, so
no case at the ports can catch them. A new case with a wrong expectation
(the BRESP of the staged write at the transfer edge set to OKAY) failed
with ``BRESP expected 0, got 2`` and BENCH FAIL. Before the model took
the exact edge, the ``config`` run failed at four accesses on odd marks
(the staged write at 10430 expected OKAY, got SLVERR), which confirmed the
RTL's e + 3.


Figures
=======

The figures of the release build against release 1.2 are given in this
table.

=====================================  ======================  ======================
Figure                                 1.2 (run 013c)          1.3 (run 015)
=====================================  ======================  ======================
setup slack, slow                      +0.591 ns               +0.580 ns
hold slack, fast                       +0.115 ns               +0.116 ns
scan shift setup, slow                 +21.93 ns               +22.31 ns
clk insertion, sign-off parasitics     2.309 to 2.575 ns       2.284 to 2.613 ns
aclk insertion                         2.481 to 2.528 ns       2.446 to 2.483 ns
clk skew / aclk skew                   0.266 / 0.047 ns        0.329 / 0.037 ns
exchange spread, slow / fast           14 / 6 ps               12 / 5 ps
link hold at fast, netlists / models   +0.608 / +0.691 ns      +0.485 / +0.566 ns
link setup at slow, netlists / models  +4.316 / +4.437 ns      +4.695 / +4.811 ns
workload power, sign-off               60.37 mW                61.42 mW
blanking / disabled / with pixels      3.77 / 2.58 / 2.86 mW   3.46 / 2.53 / 2.80 mW
reset                                  10.68 mW                10.28 mW
worst input transition                 0.592 ns                0.566 ns
IR drop, worst rail                    0.068%                  0.081% (0.98 mV)
synthesized cells                      25,623                  26,030
placed cells                           33,625                  34,571
cell area                              640,750 um2             652,507 um2
wire length                            1.729 m                 1.707 m
Liberty arcs within 3%                 2,154 of 2,154          2,152 of 2,154
=====================================  ======================  ======================

The links' hold at fast fell by 0.12 ns: the tree and route stages no
longer pad the exchange inputs beyond their margin. It stays 0.485 ns
above zero. The power-modes figures include the spares' leakage; the
leakage of the whole block is 8.9 uW.


Sign-off
========

``signoff run signoff/ventoux_mac.toml --record`` renewed
``runs/signoff.csv`` on run 015, and ``signoff run signoff/ventoux_mac.toml
--release`` then gave ``SIGNOFF PASS`` with exit status 0, with the
Liberty row of ``signoff/pending`` in place (a row of the project's own
check). Its last lines::

    PASS  rtl          7 of 7 items passed, 464 s
    PASS  lvs          10 of 10 items passed, 642 s
    PASS  drc          3 of 3 items passed, 715 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS ventoux_mac: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check of ``make signoff`` passes on run 015 but the Liberty
check: floorplan (40 of 40), clock insertion and skew on sign-off's
parasitics, exchange structure, two abutted instances from netlists and
models at slow and fast, the hand-off SDC and its selftest, the four-state
reset on the RTL, the synthesized and the routed netlists, the scan shift
through all eight chains, equivalence of the routed netlist with the RTL,
the base fingerprint and its selftest, and the selftests of the reset, the
abutted and the antenna checks.

The base fingerprint of run 015 is committed as ``eco/base.fingerprint``
(11 sections: the 107,334 components and ten base layers)::

    cells                          107334  bf7e9b6723cd297b7008497b5b2bb6427874319b8392e8cdcaf29636e3f6ca81
    Activ.drawing:1/0             1576278  18c4415265096035b58ac79f4ea9c0cd1bb85c61f7d1e15c9ef553db356fc24d
    GatPoly.drawing:5/0           1194896  5e8efa7fef0518f2b7fa979b243aa1627b519bc824ccddd0a8892f859f68f2a4

``make check-base-selftest`` moved one cell by one site in a copy of the
DEF and one Activ shape in a copy of the GDS; the check failed on the
cells alone and on Activ alone, and passed the unchanged pair.


Run 016
=======

``make signoff`` from a clean clone of tag ``v1.3`` (commit 3dcb352),
with an empty build folder, ran from 15:10 to 15:56 UTC (46 minutes). It
rebuilt the same layout: the final DEF, the pin-order file, the LEF and
the Liberty models are byte-identical to run 015's, and ``make
check-base`` matched all 11 sections of ``eco/base.fingerprint``. The
sign-off command gave::

    SIGNOFF PASS ventoux_mac: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

(the lock check had nothing to compare, since no locked files stood
beside that clone). Every own check passed but the Liberty check, which
failed on the two arcs of section "Liberty views", so ``make signoff``
ended with exit status 2.


Not run or not checked
======================

- The kit's extra DRC rules, as in every release over 10,000 cells.
- Sign-off does not trace the scan chains; the own scan-shift simulation
  flushes all eight with every gate forced open.
- The spare cells are not used by any function of this release; that they
  serve a fix is shown only by the metal ECO that follows.
