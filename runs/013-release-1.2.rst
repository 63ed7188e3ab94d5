.. ===========================================================================
.. 013-release-1.2.rst
.. Release 1.2: Liberty views, exchange branch, root gate, ECO hold repair
.. ===========================================================================

==========================================
Runs 013 and 014: release 1.2
==========================================

Release 1.2 closes the four items that release 1.1 left open: two arcs of
the Liberty views, the spread of the exchange registers, the idle power
targets of blanking and disabled, and the ECO's hold padding. Run 013 is
three builds. Run 013a (commit 973bf50) was the first layout with the root
and tap gates and the mirrored exchange branch; run 013b (c179b95) fixed
what 013a broke; run 013c is the release build. Run 013c was built from an
empty build folder with ``make signoff`` at commit 61f512a, whose build
inputs equal those of f069cbe; the release commit adds only documents,
reports and the record of sign-off's figures. Run 014 is ``make signoff``
from a clean checkout of the release commit (section "Run 014").

All figures are on sign-off's parasitics at the slow corner (setup) and
the fast corner (hold) unless a row says otherwise; power is at the typical
corner. The release 1.1 figures are those of run 010; those that run 010
did not keep (the spread at typical, cell counts, the tree by level) come
from release 1.1 rebuilt from its commit for this record, which gave run
010's sign-off figures exactly (section "Earlier releases").


Changes from release 1.1
========================

- The RTL splits the ``clk`` tree at a root gate whose output feeds the 31
  other ``clk`` gates, and gives the tap input register a gate of its own,
  enabled by ``pix_valid`` at the pin, the registered line mark or the
  column run (run 012, specification section 11.1).
- The 132 exchange registers stand beside their pins, in two columns
  mirrored about the die's vertical center line, on a clock branch of
  their own built as two mirrored halves (specification sections 12.3 and
  13).
- The Liberty models are written with each input of a gate timed alone,
  and port buffers stand within 40 um of their pins (section "Liberty
  views").
- The ECO repairs hold only at endpoints below its own margin of 0.115 ns,
  and reads the constraints again after its clock trim (section "ECO hold
  repair").


Liberty views
=============

Cause of the two release 1.1 arcs
---------------------------------

In release 1.1 the hold arc of ``s_axi_araddr[2]`` read 1.1771 ns in the
slow view against 1.1127 ns in the routed block (5.8%), and the setup arc
of ``s_axi_wstrb[0]`` -0.5982 against -0.6286 ns (4.8%). Both sessions
read the same netlist, parasitics and libraries. What differed is a timer
setting. The router's timer, in the session that writes each corner's
model, takes two inputs of one gate that carry one signal as switching
together; the check's timer, and sign-off's, time each input alone. The
views are now written with that joint switching off (the tool notes give
the setting and the timer's delay calculation of the gate below).

The paths below come from ``make report-liberty-paths`` on the release
1.1 build, rebuilt from 5e755f4 for this record (section "Earlier
releases"): the model writer's session with the timer's defaults and with
the models' settings, and the Liberty check's session on the routed
netlist, at the slow corner. The model session runs from the hand-off
constraints without a driving cell and starts at the launching clock's
latency (2.5089 ns, taken off below); the check's session gives the port
the kit's ``sg13g2_buf_4`` and no input delay. The earliest path of
``s_axi_araddr[2]`` (rising) is the same chain of cells in all three; in
the decoder, ``_37352_`` (``a221oi_1``) has both polarities of the
address bit on its inputs A1 and B1, and with the defaults its delay is
0.061 ns shorter.

.. code-block:: text

    s_axi_araddr[2] rise, hold, slow, release 1.1: cell delays (ns)

    cell                        model, defaults  model, settings  check, netlist
    input104/X     buf_1        0.0779           0.0779           0.1039
    rebuffer2630/Y inv_1        0.1392           0.1392           0.1401
    _37352_/Y      a221oi_1     0.1143           0.1756           0.1756
    _37353_/X      or4_1        0.1585           0.1631           0.1631
    _37359_/Y      a22oi_1      0.1145           0.1146           0.1146
    rebuffer3959/X buf_2        0.1574           0.1574           0.1574
    _37360_/Y      nand4_1      0.0932           0.0932           0.0932
    _37361_/Y      a221oi_1     0.0672           0.0672           0.0672
    _37363_/Y      o21ai_1      0.1244           0.1244           0.1244
    to rdata_q[7]/D             1.0523           1.1181           1.1662

The last two columns differ by the port's driver and the slew it gives
(0.048 ns), which the check's session on the view applies to the view's
pin as well. For ``s_axi_wstrb[0]`` the worst setup path, to
``apply_frame_q[0]``, and its capture clock are the same cells with the same delays in both settings of the model session
(1.5071 ns from the port) and in the check's (1.5259 ns with the driver);
the 30 ps of the release 1.1 view arose inside the model writer's own
characterization, which the same setting governs.

With the models of the release 1.1 build written again by release 1.2's
view script (``make run SCRIPT=flow/views.tcl`` with that build's
folder), ``make check-liberty`` passed all 718 arcs at the slow corner:
the hold of ``s_axi_araddr[2]`` read 1.1112 ns in the view against 1.1127
ns in the block, the setup of ``s_axi_wstrb[0]`` -0.6287 against -0.6286
ns, and the largest error was 0.61 of the allowed (``s_axi_awaddr[10]``
setup). Before, on the same build, it failed these two arcs as in run 010.

On run 013c the model session with the models' settings follows the
check's path cell for cell. With the defaults the earliest path of
``s_axi_araddr[2]`` takes another branch of the decoder, and the two
differ by 3 ps:

.. code-block:: text

    s_axi_araddr[2], hold, slow, run 013c: data path from the port (ns)

    model session, defaults          model session, models' settings  check session, netlist
    input104/X   buf_8    0.0894     input104/X   buf_8    0.0982     input104/X   buf_8    0.1168
    _36572_/Y    inv_1    0.0546     rebuffer650/X buf_8   0.1220     rebuffer650/X buf_8   0.1223
    _36573_/Y    inv_1    0.0605     _36907_/Y    o21ai_1  0.0713     _36907_/Y    o21ai_1  0.0713
    _36577_/Y    inv_2    0.0780     _36913_/Y    o21ai_1  0.1151     _36913_/Y    o21ai_1  0.1151
    _36895_/Y    a221oi_1 0.1052     _36914_/Y    nand2b_1 0.0857     _36914_/Y    nand2b_1 0.0857
    _36899_/Y    nor4_1   0.1099     _36915_/Y    o21ai_1  0.1320     _36915_/Y    o21ai_1  0.1320
    _36900_/X    or2_1    0.2279     _36921_/Y    o21ai_1  0.0869     _36921_/Y    o21ai_1  0.0869
    _36901_/Y    nand4_1  0.1119     _36923_/X    or2_1    0.1299     _36923_/X    or2_1    0.1299
    _36902_/Y    a21oi_1  0.0618     _36924_/Y    a21oi_1  0.0548     _36924_/Y    a21oi_1  0.0547
    _36904_/Y    o21ai_1  0.1282     _36926_/Y    o21ai_1  0.1331     _36926_/Y    o21ai_1  0.1331
    rdata_q[11]/D         1.0348     rdata_q[12]/D         1.0380     rdata_q[12]/D         1.0683

Exchange arcs and ``s_axi_araddr[6]``
-------------------------------------

Run 013a failed 132 arcs of the Liberty check at the slow and typical
corners, the setup and hold of every exchange input, by about 66 ps at
slow (``xe_in[0]`` hold 1.3923 ns in the view against 1.3262 ns), and 133
at the fast corner with ``s_axi_araddr[6]`` below: the new branch named its nets like the cells that drive them
(``exchange_clock_leaf_w_0`` and the rest), and the routed netlist then
read two objects of one name. The same clash stopped sign-off's power, IR
drop and gate-level simulation steps and its parasitics check (31 nets
without parasitics). The nets are now ``exchange_net_*`` (c179b95).

Run 013b passed every arc but one, the setup of ``s_axi_araddr[6]`` at
the fast corner: 28.6 ps in the block and 30.7 ps in the view (7.3%). Its
port buffer stood 165 um from the pin, within the limit of 200 um of the
time. A view carries the port's own net as a lumped pin capacitance, and
with the interpolation of the model's table that put 2.1 ps on a figure
near zero. With port buffers kept within 40 um (67 moved), run 013c has
every arc of the three views within 3%; the largest errors are 0.07, 0.10
and 0.14 of the allowed at slow, typical and fast, and no arc needs the
0.3 ps floor.


Exchange branch
===============

The exchange registers of release 1.1 stood where the placer pulled them,
the west ones 500 to 630 um from their pins, and hung on the general tree,
where swapping a leaf buffer moves a whole side by one cell size. In
release 1.2 each bit's input and output registers stand in one row level
with its two pins, and every cell of the east half of their branch is the
mirror of its west twin (specification section 13). The figures before
and after are given in this table.

=====================================  ==================  ==================
Figure                                 1.1 (run 010)       1.2 (run 013c)
=====================================  ==================  ==================
spread, slow                           43 ps               14 ps
spread, typical                        30 ps               9 ps
spread, fast                           22 ps               6 ps
exchange flops' arrival, slow          2.514 to 2.557 ns   2.484 to 2.498 ns
link hold at fast, netlists            +0.400 ns           +0.608 ns
link hold at fast, models              +0.491 ns           +0.691 ns
link hold at slow, netlists / models   +1.141 / +1.357 ns  +1.565 / +1.774 ns
link setup at slow, netlists / models  +4.333 / +4.403 ns  +4.316 / +4.437 ns
=====================================  ==================  ==================

Run 013b had a spread of 11 ps at the slow corner, 7 ps at typical and
4 ps at fast, and link holds at fast of +0.560 ns from the netlists and
+0.645 ns from the models. The models read the links' hold 0.08 ns better than
the netlists at fast, as in release 1.1 (0.09 ns); the two-instance check
judges both.


Idle power
==========

The root gate and the tap gate of run 012 were laid out in runs 013a to
013c. The free branch of ``clk`` feeds 181 flops (the exchange registers,
the gates' open registers, the line marks, the reset synchronizer and the
registers listed in specification section 11.1) and the ten SRAM clock
pins; the gated branch feeds the root gate and, below it, 5,215 flops.
``make power-modes`` gave these figures at the typical corner, with the
locked bench and run 007's windows.

=================  ======  ==============  ======  ======  ======
Mode               Target  1.1 (run 010)   013a    013b    013c
=================  ======  ==============  ======  ======  ======
workload window            61.13 mW        62.06   62.10   61.95
blanking           4.0     4.14            3.779   3.824   3.774
disabled           3.0     3.17            2.556   2.601   2.584
disabled, pixels   3.5     3.44            2.832   2.877   2.863
reset                      11.09           10.667  10.712  10.683
=================  ======  ==============  ======  ======  ======

All three idle targets are met in each build. Sign-off's workload figure
of run 013c is 60.37 mW, within the goal of 63.1 mW (release 1.1: 59.55
mW).

``make power-split`` gave the clock tree by level, on run 013c and on the
release 1.1 build rebuilt for this record. The insertion delay to the
window was already built before the tree fans out in release 1.1: levels
1 to 6 of ``clk`` were one cell each and drew 0.10 mW in every mode. In
run 013c levels 1 to 4 are one or two cells each (the root delay cell,
the root buffer and the first branch buffers) and draw 0.075 mW, and the
root gate stands at level 5. Nothing was moved, since no branch below the
fan-out carries delay cells for the window. The tree's share in each mode
is given in this table.

=================  ============  =============
Mode               Tree, 1.1     Tree, 013c
=================  ============  =============
blanking           2.065 mW      2.240 mW
disabled           1.802 mW      1.270 mW
disabled, pixels   1.806 mW      1.287 mW
reset              4.359 mW      4.496 mW
=================  ============  =============

In the disabled mode the tree draws 0.53 mW less than in release 1.1. Below the root gate the
gated branch draws 0.02 mW or less per level down to level 9. The rest of
run 013c's 1.270 mW is the free branch and the gates' own clock pins,
0.45 mW of it at levels 14 to 16. The 260 ungated flops draw 1.30 mW,
0.80 mW of which are the 135 ungated flops of the edge exchange, as in
release 1.1. In blanking the saving is the tap register's: its gate
passed 0.618 mW of flop power in release 1.1 (105 flops) and passes
0.0001 mW in run 013c (96 flops), while the tree draws 0.18 mW more. With
pixels arriving at a disabled block the tap register draws 0.146 mW
(release 1.1: 0.139 mW).

The gate enables of ``make report-gate-enables`` are given in this table,
at the slow and fast corners.

================================  ==============  ==============  ==============  ==============
Gate                              setup, slow     setup, fast     hold, slow      hold, fast
================================  ==============  ==============  ==============  ==============
tap (``pix_valid`` at the pin)    +1.650 ns       +2.748 ns       +1.085 ns       +0.355 ns
root (its open register)          +3.751 ns       +5.767 ns       +2.512 ns       +0.947 ns
worst of the 34 gates             +1.650 ns, tap  +2.748 ns, tap  +0.729 ns,      +0.269 ns,
                                                                  exchange row    exchange row
================================  ==============  ==============  ==============  ==============

The tap gate's enable is the one path from a pin to a gate. Its setup
slack at the slow corner is the least of the 34 gates, and 1.6 ns remain.


ECO hold repair
===============

The router's hold repair pads, by default, every endpoint to about 0.14
ns as a reserve for coupling, on top of the margin that it is given. On
the release 1.1 routed database 62 endpoints were below 0.1 ns at the
fast corner after the clock trim, yet the two passes added 490 + 41
buffers, 480 of them ahead of endpoints that already had 0.10 ns or more.
Both passes of the ECO now repair only the endpoints below the ECO's own
margin of 0.115 ns; the 0.015 ns above the required 0.1 ns covers
sign-off's extraction, which reads the SRAM input pins up to 11 ps
earlier than the flow's. The constraints are read again after the ECO's
clock trim, since the port budgets count from the trimmed clock's mean.

On release 1.1's routed database alone the change took the ECO's hold
buffers from 531 to 58, the cells from 33,587 to 33,114, the design area
from 1,117,977 to 1,114,586 um2, and sign-off's hold from +0.136 to
+0.110 ns. The figures of the release builds are given in this table.

=================================  ======================  ======================
Figure                             1.1 (run 010)           1.2 (run 013c)
=================================  ======================  ======================
hold buffers, tree stage           401                     696 (1 + 695)
hold buffers, routing              10                      66 (1 + 65)
hold buffers, ECO                  490 + 41                74 + 0
endpoints below the ECO's margin   62 below 0.1 ns         112 below 0.115 ns
cells before and after the ECO     32,989 and 33,520       33,484 and 33,564
design area after the ECO          1,117,977 um2           1,122,083 um2
hold at fast, flow / sign-off      +0.128 / +0.136 ns      +0.112 / +0.115 ns
=================================  ======================  ======================

Cells are counted on the routed database without fillers, taps and
antenna diodes. The tree stage's hold repair still pads to the router's
reserve; it was left as it is, and what the later stages would add
without it was not measured.


Results
=======

The main figures of the release are given in this table.

====================================  ====================  ====================
Figure                                1.1 (run 010)         1.2 (run 013c)
====================================  ====================  ====================
setup slack, func, slow               +0.616 ns             +0.591 ns
hold slack, fast                      +0.136 ns             +0.115 ns
scan shift, setup / hold              +22.06 / +0.136 ns    +21.93 / +0.115 ns
clk insertion, sign-off's parasitics  2.305 to 2.580 ns     2.309 to 2.575 ns
clk margins in the window             105 and 120 ps        109 and 125 ps
clk skew                              0.275 ns              0.266 ns
clk free / gated branch               one tree              2.484 to 2.527 /
                                                            2.397 to 2.575 ns
aclk insertion                        2.500 to 2.544 ns     2.481 to 2.528 ns
exchange flops' spread, slow / fast   43 ps / 22 ps         14 ps / 6 ps
SRAM lead on the flops' mean          0.202 ns              0.176 ns
power, workload (sign-off)            59.55 mW              60.37 mW
power, blanking / disabled            4.14 / 3.17 mW        3.77 / 2.58 mW
power, disabled with pixels / reset   3.44 / 11.09 mW       2.86 / 10.68 mW
static IR drop, worst rail            0.064%                0.068% (0.81 mV)
worst input transition (flow, slow)   0.538 ns              0.592 ns
Liberty arcs within 3%                716 of 718            718 of 718
synthesized cells                     25,706                25,623
design area (flow)                    1,117,977 um2         1,122,083 um2
coverage, lines / branches            99.68% / 97.55%       99.68% / 97.25%
mutants, all / control                28 of 30 / 17 of 20   28 of 30 / 17 of 20
====================================  ====================  ====================

The insertion delays come from the own clock check on sign-off's
parasitics. The worst input transition comes from ``make
report-data-slew`` on the flow's final extraction, over every input pin
of the block, against the flow's limit of 0.60 ns; the release 1.1 figure
comes from the same report on the release 1.1 build rebuilt for this
record (run 010 read 0.541 ns over data pins by another script). On the
release 1.0 build, which had no transition limit, the report fails on
1,314 pins.

These excerpts are taken from the sign-off's timing reports of run 013c.

.. code-block:: text

    Setup, func, slow (slack, startpoint, endpoint)
    0.5911  u_cordic.g_rotate[1].g_y.y_register[11]   u_cordic.g_rotate[2].x_register[16]
    0.6514  u_fill.fill_q[4]                          u_cordic.g_rotate[1].g_y.y_register[11]
    0.6533  u_cordic.g_rotate[2].x_register[4]        u_cordic.g_rotate[3].x_register[16]

    Hold, func, fast
    0.1150  s_axi_wdata[6]                            u_register_file.data_q[6]
    0.1158  u_pixel_input.u_line_timing.gap_open_q    u_pixel_input.front_cfg[238]
    0.1161  scan_in[7]                                u_register_file.address_q[7]

    Shift, slow setup
    21.9348 scan_in[2]                                u_line_buffer.write_data_q[6]

    Sign-off, run 013c before the record was updated
    FAIL  record       14 of 15 items passed
            fail wire_length_um: 1.7294e+06, recorded as 1.6919e+06 (within 3.38e+04)
    figures: synth_cells=25623 power_mw=60.375 setup_slack_ns=0.59112 hold_slack_ns=0.11505

Every other check of sign-off passed on run 013c (29 of 30); the record
item failed because the figures recorded were release 1.1's, and the
release commit records those of run 013c.


Own checks
==========

The checks of ``make signoff`` on the build of run 013c gave these results.

========================================  ==========================================================
Check                                     Result
========================================  ==========================================================
floorplan and scan rules                  29 passed; 5,965 scan flops
clock window, flow and sign-off           passed at three corners (figures above)
exchange pins                             passed, 66 outputs and 66 inputs, buffers only
two instances, netlists and models        passed (figures above)
Liberty views                             passed, 718 of 718 arcs at each corner
hand-off SDC, both modes, and self-test   passed
four-state reset, RTL, synthesized,       passed
routed, and self-test
scan shift, 8 chains                      passed
equivalence, routed netlist against RTL   equivalent
antenna figures of the LEF, self-test     passed
SRAM pins                                 input hold at least +0.130 ns at fast, read path +1.061 ns
                                          at slow
gate enables                              worst setup +1.650 ns at slow, worst hold +0.269 ns at fast
input transition, slow                    passed, worst 0.592 ns against 0.60 ns
pin-order file                            byte for byte that of releases 1.1 and 1.0 (their rebuilds)
========================================  ==========================================================


Release and run 014
===================

The release commit is d60cf83 (tag ``v1.2``). ``signoff run
signoff/ventoux_mac.toml --record`` on the build of run 013c gave
``SIGNOFF PASS`` and renewed the recorded figures, and ``signoff run
signoff/ventoux_mac.toml --release`` on the same build, at the release
commit, gave ``SIGNOFF PASS`` with exit status 0:

.. code-block:: text

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        30 of 30 items passed, 189 s
    PASS  power        4 of 4 items passed, 390 s
    PASS  lvs          10 of 10 items passed, 950 s
    PASS  drc          3 of 3 items passed, 1084 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS ventoux_mac: 30 passed; not applicable: frozen, rebuilt, levels, faults

Run 014 is ``make signoff`` from a clean clone of d60cf83, with an empty
build folder, on 4 threads. It took 44 minutes, beside two other builds,
and ended with exit status 0. It rebuilt run 013c exactly: the final DEF,
the slow and fast Liberty models and the pin-order file are byte for byte
those of run 013c, and the GDS has the same 247 cells and shapes (a
layout comparison found no difference; only the dates in its headers
differ). Sign-off gave ``SIGNOFF PASS`` (29 checks) with every figure of
run 013c and the record passing 15 of 15; its lock check was not
applicable there, because the clone's folder has no locked copy beside it.
Every own check passed, and each self-test failed its planted copies as
intended.


Earlier releases
================

Releases 1.1 and 1.0 were rebuilt with ``make signoff`` from clean clones
of 5e755f4 (tag ``v1.1``) and b83656c (tag ``v1.0``), each with an empty
build folder, beside run 014. Both gave ``SIGNOFF PASS`` with the figures
recorded at their commits (1.1: setup +0.616 ns, hold +0.136 ns, 59.55
mW, wire 1.6919e6 um; 1.0: setup +0.539 ns, hold +0.129 ns, 66.43 mW,
wire 1.6371e6 um). Release 1.0's ``make signoff`` ended with exit status
0, as in run 008. Release 1.1's ended with exit status 2, as in run 011,
on the two Liberty arcs that this release closes (``s_axi_araddr[2]``
hold 1.1771 against 1.1127 ns, ``s_axi_wstrb[0]`` setup -0.5982 against
-0.6286 ns at slow); every other own check passed. The lock check was not
applicable in either clone, as in run 014.


Misses
======

No target of the release is missed. Weaknesses found on the way and left:

- The tree stage's hold repair still pads to the router's reserve (696
  buffers in run 013c), and the models read the exchange links' hold
  0.08 ns better than the netlists at the fast corner.
- The exchange inputs take delay cells as their port buffers, placed by
  the hold repair; the exchange check accepts them as buffers.
- The SRAM clock pins lead the flops' mean by 0.176 ns, against the plan's
  0.3 to 0.4 ns, for the reason given in release 1.1.
