.. ===========================================================================
.. 010-release-1.1.rst
.. Release 1.1: clock gates, data slew limit, LEF vias
.. ===========================================================================

==========================================
Runs 010 and 011: release 1.1
==========================================

Run 010 is the release build of release 1.1: ``make finish views`` at
commit 42866e1, then ``signoff run --record``, the project's own checks of
``make signoff``, ``make power-modes`` and ``make power-split``, and
``signoff run --release``. The recorded figures are in commit 5e755f4, the
release commit, whose build inputs equal those of 42866e1. Run 011 is
``make signoff`` from a clean checkout of 5e755f4. Both gave the figures
below. Timing is at the slow corner (setup) and the fast corner (hold) on
the sign-off's parasitics, power at the typical corner.


Changes from release 1.0
========================

The RTL adds 19 clock gates (run 009, specification section 11.1), the
staged-write bypass of the register file, the registered row start of the
line buffer, and a kit multiplexer for the reset bypass. The flow reads
the technology LEF's via resistance and a Metal1 capacitance in every
stage, holds data nets to 0.60 ns (specification section 15.1), aims the
clock tree at 2.56 ns on global routes and repairs slew once more in the
ECO. The Liberty check no longer passes an arc within 10 ps; only figures
within 10 ps of zero get a floor of 0.3 ps.


Results
=======

The main figures before and after are given in this table.

====================================  ====================  ====================
Figure                                1.0 (run 007)         1.1 (run 010)
====================================  ====================  ====================
setup slack, func, slow               +0.539 ns             +0.616 ns
hold slack, fast                      +0.129 ns             +0.136 ns
clk insertion, sign-off's parasitics  2.302 to 2.622 ns     2.305 to 2.580 ns
clk skew                              0.320 ns              0.275 ns
aclk insertion                        2.487 to 2.510 ns     2.500 to 2.544 ns
exchange flops' spread, slow / fast   30 ps / 19 ps         43 ps / 22 ps
SRAM lead on the flops' mean          0.210 ns              0.202 ns
power, workload (sign-off)            66.43 mW              59.55 mW
power, blanking / disabled            12.96 / 12.96 mW      4.14 / 3.17 mW
power, disabled with pixels / reset   13.51 / 12.94 mW      3.44 / 11.09 mW
static IR drop, worst rail            0.071%                0.064%
worst data-net slew (flow, slow)      2.055 ns, 614 pins    0.541 ns, none over 1 ns
                                      over 1 ns
ECO hold buffers                      509                   490 + 41
Liberty arcs within 3%                718 of 718            716 of 718
synthesized cells                     25,124                25,706
design area (flow)                    1,095,996 um2         1,117,977 um2
====================================  ====================  ====================

The worst data-net slew comes from the flow's final extraction, on every
input pin outside the clock networks; the other figures come from the
sign-off or the project's checks named in the README.

The worst setup paths are now inside the CORDIC and the fill, logic depth
of one stage each. The line-timing class of release 1.0 (``read_offset``
to the timers' row registers across the SRAM column) starts at a register
beside the timers and is no longer among the worst.

These excerpts are taken from the sign-off's timing reports of run 010.

.. code-block:: text

    Setup, func, slow (slack, startpoint, endpoint)
    0.6157  u_cordic.g_rotate[2].g_y.y_register[13]   u_cordic.g_rotate[3].g_y.y_register[12]
    0.6944  u_fill.fill_q[2]                          u_cordic.g_rotate[1].g_y.y_register[11]
    0.6972  u_cordic.g_rotate[1].g_y.y_register[11]   u_cordic.g_rotate[2].x_register[16]

    Hold, func, fast
    0.1357  u_line_buffer.u_class_store.gen_row[2].row_q[2]  ...gen_row[2].row_q[0]
    0.1398  u_consistency_check.check_difference[0]          u_classifier.class_difference[5]
    0.1412  u_pixel_input.event_first_q[2]                   u_pixel_input.frame_open_q

    Shift, slow setup
    22.0626 u_result_output.res_amp[8]                scan_out[6]


Run 011
=======

``make signoff`` from a clean checkout of 5e755f4, with the build folder
empty, took 43 minutes on 4 threads. It rebuilt the layout of run 010
exactly (the final DEF is byte-identical), and sign-off gave ``SIGNOFF
PASS`` (30 checks) with every figure of run 010. Its own checks gave the
same results as those below: all passed but the Liberty check, which failed
on the same two arcs, so ``make signoff`` ended with exit status 2.


Own checks
==========

The checks of ``make signoff`` on the build of run 010 gave these results.

========================================  ==========================================================
Check                                     Result
========================================  ==========================================================
floorplan and scan rules                  29 passed; chains of 770 or 771 flops on clk, 569 on aclk
clock window, flow and sign-off           passed at three corners (figures above)
exchange pins                             passed, 66 outputs and 66 inputs, buffers only
two instances, netlists and models        passed, hold +0.400 ns at fast, setup +4.333 ns at slow
Liberty views                             failed, 2 of 718 arcs at each corner (pending)
hand-off SDC, both modes, and self-test   passed, ports within 1.1 ps, broken copies fail
four-state reset, RTL, synthesized,       passed, no control output unknown; self-test fails as
routed                                    planted
scan shift, 8 chains                      passed
equivalence, routed netlist against RTL   equivalent (33 s)
antenna figures of the LEF, self-test     passed
SRAM pins                                 input hold at least +0.154 ns at fast, read path +1.101 ns
                                          at slow
gate enables                              worst setup +2.218 ns at slow, worst hold +0.277 ns at fast
========================================  ==========================================================

The worst gate-enable setup at the slow corner, +2.218 ns, is at a
class-store row gate of release 1.0, whose enable decodes the burst's
class slot. The worst of the 19 new gates is +3.700 ns, at the result
control gate, from its open register.


ECO hold buffers
================

Estimating vias with the LEF's resistance from placement on did not lower
the ECO's hold buffers on the gated RTL: 490 + 41, against 509 in
release 1.0 (and 266 + 15 when the same flow ran on release 1.0's netlist).
On release 1.0's extracted wires only 6 endpoints were below the 0.1 ns
hold margin, and the worst was +0.086 ns: the repair also pads endpoints
that already meet the margin, to about 0.14 ns. The issue is thus the
repair's padding rather than the estimates, and it is left as it is.


Misses
======

The idle targets of blanking (4.0 mW) and disabled (3.0 mW) are missed by
0.14 and 0.17 mW, after three builds that each gated more (run 009). The
Liberty check fails two AXI input arcs, by 5.8% (``s_axi_araddr[2]`` hold)
and 4.8% (``s_axi_wstrb[0]`` setup) at the slow corner, both pessimistic
in the view; the open timer reads the first at 1.164 ns with the kit's
Liberty against the view's 1.177 ns, and 1.113 ns with the platform's copy
that the check uses. The exchange registers spread 43 ps at the slow corner
against the plan's about 30 ps (22 ps at the fast corner). The README
lists these as pending. Every other own check of ``make signoff`` passed
(section below).
