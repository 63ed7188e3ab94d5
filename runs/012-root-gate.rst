.. ===========================================================================
.. 012-root-gate.rst
.. Root gate of clk and tap gate, RTL runs
.. ===========================================================================

==========================================
Run 012: root gate of clk and tap gate
==========================================

Release 1.2 splits the ``clk`` tree at a root gate whose output feeds the
31 other ``clk`` gates, and moves the tap input register to a gate of its
own on ``pix_valid`` (specification section 11.1). This record covers the
RTL runs that judged the change: the testbench, the four-state reset check,
faults planted in the new gating, a synthesis and the root gate's duty in
the power windows. No layout was built, so power, clock insertion and the
timing of the new paths are not measured yet.


Changes to the proposal
=======================

The proposal gated the tap register on ``pix_valid`` alone. Columns 1 to
159 are taken whatever ``pix_valid`` is (section 3.3), and the classes case
has four such columns, so that gate failed classes, idle_reset and
idle_frames (fault 4 below). The tap gate's enable also holds the
registered line mark and the column run.

The proposal kept the root open on the front-end copy's ENABLE, through
the column gate's open term. A disabled frame does not load the copy, so
after the last enabled frame the root would have stayed open for good. The
column gate now opens on a frame being received instead, and the root
closes once every set is disabled, the tail rows have left and the line gap
count has stopped.


Results
=======

Every case of the testbench passes on the new RTL, on the RTL with the root
and tap gates forced open (``ungated_root_tb``) and on the RTL of release
1.1. The four-state reset check passes on the RTL with seeds 1 and 2, with
no unknown control output in 840 pixel and 419 AXI cycles.

===========  =======  =========================  ===============
Case         New RTL  Root and tap forced open   Release 1.1 RTL
===========  =======  =========================  ===============
workload     pass     pass                       pass
classes      pass     pass                       pass
config       pass     pass                       pass
period       pass     pass                       pass
pixreset     pass     pass                       pass
axireset     pass     pass                       pass
ends         pass     pass                       pass
axi          pass     pass                       pass
longline     pass     pass                       pass
idle_axi     pass     pass                       pass
idle_reset   pass     pass                       pass
idle_frames  pass     pass                       pass
===========  =======  =========================  ===============

The faults were planted one at a time in a copy of the RTL, and each copy
ran the whole testbench. The results are given in this table.

====  ====================================================  =========================================
No.   Fault                                                 Caught by
====  ====================================================  =========================================
1     root open term without the pixel input's terms        assertion, all 12 cases
2     root open term without the consistency check's        not caught, covered by the pixel input's
                                                            and the solver's terms
3     tap gate enabled by a registered ``pix_valid``        all 12 cases, mismatches
4     tap gate enabled by ``pix_valid`` alone               classes, idle_reset, idle_frames
5     column and root term without the staged set           all 12 cases, mismatches
6     line marks at the pins on ``core_clk``                idle_axi, idle_reset, idle_frames
7     root enable without the reset term                    assertion, all 12 cases
8     line buffer row start on ``core_clk``                 not caught, never changes while the root
                                                            is closed
9     root open term without the line timing's terms        assertion, idle_reset, idle_frames
10    root open term without the line buffer's terms        assertion, idle_frames
11    west exchange capture on ``core_clk``                 not caught, no halo word is used while
                                                            the root is closed
12    column gate open on line marks instead of the sets    11 cases, mismatches
13    root open term without the fill's terms               not caught, covered by the line buffer's
                                                            and the result output's terms
====  ====================================================  =========================================

The assertion first fired on fault 1, in every case and at 91 ns in ten of
them, when the staged write of CTRL.ENABLE opened the column gate below a
closed root::

    [91000] %Error: ventoux_mac.sv:152: Assertion failed in ventoux_mac_tb.dut:
    ventoux_mac: clock gate enabled below a closed root gate

Fault 10 needed a new step in idle_frames, a frame at a line period of
2,100 whose last tail row is read out after the line gap count has
stopped, with a disabled frame already started. Faults 8 and 11 describe
registers that must stay on the free branch for the clock tree, not for
function. Faults 2 and 13 are terms that other terms cover.


Synthesis and duty
==================

Synthesis at the slow corner with 4 threads gave these figures against
release 1.1. The worst path is inside the CORDIC in both netlists.

=====================  ===========  ===========
Figure                 Release 1.1  Release 1.2
=====================  ===========  ===========
cells                  25,711       25,628
registers              5,964        5,965
clock gates            32           34
area (um2)             960,274      959,940
worst slack, ideal     -1.168 ns    -1.349 ns
estimated miss         0.50 ns      0.54 ns
=====================  ===========  ===========

The root gate's enable was counted over windows of 3,520 cycles (20 line
periods) built like those of the power modes from the workload case, on the
RTL in the simulator. The results are given in this table.

=================  ==============  ======================
Window             Root open       Tap register loads
=================  ==============  ======================
workload           3,520           3,220
blanking           3,520           0
disabled           0               0
disabled, pixels   40              40
=================  ==============  ======================

Not run: layout, power, the scan shift simulation (it needs a stitched
placement) and the four-state check on netlists. The OR of the open terms
reaches the root open register from every unit, a full-cycle path across
the die that the next layout must time.
