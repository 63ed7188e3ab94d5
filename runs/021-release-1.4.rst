.. ===========================================================================
.. 021-release-1.4.rst
.. Release 1.4: the 150 MHz grade, runs 021 to 026
.. ===========================================================================

==========================================
Runs 021 to 026: release 1.4
==========================================

Release 1.4 is a new base of the block built from the RTL at the 150 MHz
grade: ``clk`` at 6.666 ns and ``aclk`` at 13.332 ns, with the pins,
outline, pin-order file, insertion-delay window and pixel latency of
release 1.3.1. Run 019 (its own record) took release 1.3's RTL to sign-off
at the new clock, and runs 020a to 020d (record "Run 020: clock tree below
the root gate") built the tree below the root gate by script. This record
covers the builds that followed: run 021 with the new CORDIC pipeline, run
022 with the CORDIC's constant bits removed, run 023 with the METAL bits
read after the read data register and the hold repair after the clock
trim, run 024, the release build from an empty build folder, run 025, the
timing of run 024's layout at the 137 MHz clocks, and run 026, ``make
signoff`` from a clean checkout of the release commit.

All timing figures are on sign-off's parasitics, setup at the slow corner
and hold at the fast corner, and power at the typical corner, unless a row
says otherwise.


Changes from release 1.3.1
==========================

- Clocks: the functional SDC and design.json give 6.666 and 13.332 ns; the
  own checks that build their clocks take them from design.json. The
  specification's limits stay 7.299 and 14.598 ns, and the grade's clocks,
  a setup goal of +0.2 ns, a hold goal of +0.1 ns and workload power of at
  most 69.1 mW are goals of the sign-off configuration.
- RTL: STATUS.STAGED_LOCKED of release 1.3.1 and REVISION.BASE = 1 (REVISION
  reads 0x10); the CORDIC in 13 stages (pre-rotation, iterations 1 to 7 one a
  stage, 8 to 13 two a stage, output in two stages), the fill's row weights
  taken from the window register, the result pad at P = 4, the pad guard at
  P < 2, and stage-count checks in the fill and the CORDIC; the METAL read
  gates after the read data register.
- Flow: AXI input paths built within 2.9 ns of the clock's mean arrival in
  the layout stages (``AXI_INPUT_PATH``), the tree between the root gate and
  its 31 gates built by script (``flow/gate_tree.tcl``), hold repaired again
  after the clock trim at global route, an ECO hold margin of 0.125 ns, and
  SRAM branches that may tap north of the SRAM column.
- Checks: ``make cordic-compare`` (the CORDIC against release 1.3.1's on
  every input), ``make check-constant-flops``, the power split with the tied
  spare flops counted apart, the table of paths by unit, and the 137 MHz
  timing configuration.
- The metal ECO of release 1.3.1 left the head; ``METAL_ECO=NAME`` names the
  next one.


Pipeline
========

Run 019 left every path at +0.449 ns or more, with the SRAM read the worst
and the CORDIC and the fill at +0.490 and +0.484 ns, so the grade's goal was
met without a new stage. The CORDIC was still split where run 019's
placement had put it under the +0.6 ns screen of the plan, spending five of
the result pad's nine stages (P = 9 - 5 = 4; review row F1): the
pre-rotation gets a register of its own, iterations 1 to 7 take one stage
each, and the output adds the angle halves and two byte products of the
gain in a stage of its own. The fill's first stage was not split, because a
row stage of 265 flops put the floorplan at 54.6%, outside the floorplan
check's 53 +/- 1%. The line buffer's window register holds each row's
weight in place of its confidence instead (8 more flops), which takes the
weight encoding out of the column sums' path. The CORDIC matches release
1.3.1's on all 2^24 inputs and on 1.14 million results of a random stream
with gaps, result for result and with the latency of each
(``make cordic-compare``, which fails on a copy whose phase is off by one).

The guard in ``result_output`` now stops elaboration below two pad stages,
where it stopped only below zero before. With two stages too many in a
scratch copy (P = 1) synthesis, the simulator and the bench script all stop::

    rtl/result_output.sv:48: error: $error: result_output: RESULT_PAD = 1, and the result gate needs at least 2 pad stages

The worst setup path of each unit, placed and on sign-off's parasitics, is
given in this table for runs 020a (release 1.3.1's pipeline), 021 (the new
pipeline) and 023. The figure in parentheses counts the endpoints under
+0.6 ns (``scripts/paths_by_unit.py``).

==========================  ==============  ==============  ==============  ==============  ==============  ==============
Unit                        020a placed     020a sign-off   021 placed      021 sign-off    023 placed      023 sign-off
==========================  ==============  ==============  ==============  ==============  ==============  ==============
front end                   +0.807 (0)      +0.781 (0)      +0.821 (0)      +0.768 (0)      +0.749 (0)      +0.790 (0)
line buffer and SRAM read   +0.447 (160)    +0.533 (5)      +0.444 (160)    +0.494 (57)     +0.457 (160)    +0.550 (105)
fill                        +0.448 (13)     +0.556 (2)      +0.336 (44)     +0.485 (17)     +0.464 (2)      +0.541 (6)
CORDIC                      +0.385 (15)     +0.634 (0)      +0.549 (2)      +0.549 (2)      +0.516 (3)      +0.694 (0)
result output               +1.991 (0)      +1.895 (0)      +1.817 (0)      +1.611 (0)      +2.133 (0)      +2.083 (0)
register file               +3.212 (0)      +3.236 (0)      +3.372 (0)      +3.306 (0)      +3.458 (0)      +3.375 (0)
aclk to clk transfers       +2.830 (0)      +2.531 (0)      +2.953 (0)      +1.952 (0)      +3.104 (0)      +2.787 (0)
clock-gate enables          +1.751 (0)      +0.707 (0)      +1.932 (0)      +1.131 (0)      +1.980 (0)      +1.227 (0)
ports and top level         +0.756 (0)      +0.644 (0)      +0.656 (0)      +0.770 (0)      +0.776 (0)      +0.778 (0)
==========================  ==============  ==============  ==============  ==============  ==============  ==============

Placed slack again read lower than the signed-off one, by up to 0.18 ns on
the CORDIC, unlike runs 002 and 013c (review row F2). Synthesis of one RTL
moves the worst endpoint outside the SRAM read by about 0.15 ns from run to
run, which is why the fill read +0.336 ns placed in run 021 and +0.464 ns in
run 023 with an unchanged fill.


CORDIC constant bits
====================

The review of the RTL (row X1) found four CORDIC flops whose D input
synthesis had tied: bit 0 of stage 2's x and y (iteration 2 alone on
multiples of 8 gives even results) and bit 0 of both partial angles
(ANGLE_BASE is odd and every other term even). Stage 2 and the partial
angles no longer keep those bits (run 022). ``make check-constant-flops``
finds the four in run 021's netlist and none in run 022's, 023's or release
1.3's.


Liberty views
=============

Run 019 missed the Liberty check on 9 of 2,154 arcs, all AXI address setup
arcs within 60 ps of zero. Runs 020a and 021, with every AXI input path
built within 2.9 ns of the clock's mean arrival (``AXI_INPUT_PATH``),
passed on all 2,154 arcs, with every AXI setup arc 0.18 ns or more below
zero at every corner.

Run 022 then missed on 13 arcs of five address inputs, by up to 20 ps at
arcs near -0.1 ns::

    FAIL liberty slow: 5 of 718 arcs apart, e.g. s_axi_araddr[10] setup: block -0.0984 ns, view -0.1170 ns, 18.9 %; ...

The two sessions agreed stage by stage up to ``_37510_`` (a21oi), whose
output slew read 0.089 ns in the check's session and 0.038 ns in the model
writer's, and the next gate took 21 ps more. Synthesis had joined the
REVISION select (input A1) and the read gate of METAL bit 2 (input A2,
constant 0 from its tie cell) into that gate of the read decode. The check's
timer still carries the slew of A1, which the constant masks, and the model
writer does not. Run 023 reads the METAL bits after the read data register
(specification section 8.4), so no tie cell stands on a path from an AXI
input, and passed on all 2,154 arcs. With METAL set to 5 in a scratch copy
the bench passed on regenerated cases and failed on the old ones.


Hold at global route
====================

Run 023 first stopped before detailed routing::

    Global route: worst setup slack 0.223 ns, worst hold slack -0.035 ns
    Error: route.tcl, 109 timing at global route is too far from met for detailed routing

The path ran on scan shift from ``capture_q[3][0]`` to ``capture_q[4][0]``,
whose clocks the trim had moved 0.41 ns apart after the route stage's hold
repair. Hold is now repaired once more after the trim, and run 023 went on
with +0.101 ns.


Figures of runs 021 to 023
==========================

The sign-off figures of the three builds are given in this table.

==================================  ===========  ===========  ===========
Figure                              021          022          023
==================================  ===========  ===========  ===========
commit                              8c3f1a3      8bdae9b      054c026
setup slack, slow (ns)              +0.486       +0.522       +0.542
hold slack, fast (ns)               +0.112       +0.114       +0.114
workload power (mW)                 66.57        66.63        66.72
blanking (mW)                       3.79         3.85         3.87
Liberty arcs within 3%              2,154        2,141        2,154
sign-off groups run                 four [1]_    all          all
==================================  ===========  ===========  ===========

Runs 022 and 023 failed only the record check of sign-off, against the
figures of release 1.3.1 in ``runs/signoff.csv``. 

.. [1] Run 021 ran the timing, power, ir and placement groups alone.


Run 024: release build
======================

Run 024 is the release build, made from an empty build folder with ``make
finish views`` at commit 1a6b167 (the merge of the tree below the root
gate), followed by ``signoff run signoff/ventoux_mac.toml --record``, the
own checks of ``make signoff``, ``make power-modes``, ``make power-split``,
``make report-data-slew`` and ``make base-fingerprint``. Its figures went
into ``runs/signoff.csv`` and ``eco/base.fingerprint`` at commit 5e98d9a,
which changed nothing else that the build reads, and ``signoff run
signoff/ventoux_mac.toml --release`` on that commit gave
``SIGNOFF PASS ventoux_mac: 30 passed; not applicable: frozen, rebuilt,
levels, faults`` with exit status 0. The sign-off summary of the record run::

    figures: ... power_mw=66.217 period_ns=6.666 setup_slack_ns=0.38333 hold_slack_ns=0.11954 ...
    SIGNOFF PASS ventoux_mac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst path of each unit on sign-off's parasitics is given in this
table, placed and signed off.

==========================  ==============  ==============
Unit                        placed          sign-off
==========================  ==============  ==============
front end                   +0.749 (0)      +0.832 (0)
line buffer and SRAM read   +0.457 (160)    +0.383 (149)
fill                        +0.464 (2)      +0.613 (0)
CORDIC                      +0.516 (3)      +0.753 (0)
result output               +2.133 (0)      +2.109 (0)
register file               +3.458 (0)      +3.290 (0)
aclk to clk transfers       +3.104 (0)      +2.873 (0)
clock-gate enables          +1.980 (0)      +0.922 (0)
ports and top level         +0.776 (0)      +0.735 (0)
==========================  ==============  ==============

The SRAM read lost 0.17 ns against run 023 (+0.550 ns) with the new tree
below the root gate: the SRAM pins lead the flops' mean by 0.195 ns, and
the capture registers, latest of all at 2.551 ns, are not late enough to
give back what the shorter path from the SRAM branch's tap took. It stays
0.18 ns above the goal.

The release's figures against run 019 and release 1.3.1 are given in this
table.

=======================================  ====================  ====================  ====================
Figure                                   1.3.1 (run 017)       run 019               1.4 (run 024)
=======================================  ====================  ====================  ====================
clock (ns)                               7.299                 6.666                 6.666
setup slack, slow (ns)                   +0.580                +0.449                +0.383
hold slack, fast (ns)                    +0.116                +0.113                +0.120
clk arrivals, slow (ns)                  2.284 to 2.613        not measured          2.293 to 2.552
aclk arrivals, slow (ns)                 2.447 to 2.484        not measured          2.462 to 2.488
skew clk / aclk (ns)                     0.329 / 0.037         not measured          0.259 / 0.026
exchange registers' spread (ps)          12                    not measured          13
SRAM lead (ns)                           about 0.2             not measured          0.195
two instances, hold netlists / models    +0.485 / +0.566       not measured          +0.446 / +0.521
workload power (mW)                      61.42                 65.86                 66.22
blanking / disabled / with pixels (mW)   3.46 / 2.53 / 2.81    3.90 / 2.70 / 3.00    3.24 / 2.69 / 2.98
tree below the root gate, blanking (mW)  not split             0.999                 0.304
Liberty arcs within 3%                   2,154 of 2,154        2,145 of 2,154        2,154 of 2,154
data transition, worst (ns)              0.566                 not measured          0.535
static IR drop                           0.081%                not measured          0.086%
synthesized / placed cells               25,756 / 34,571       not measured          26,042 / 34,597
coverage, lines / branches               99.68% / 97.27%       not measured          99.69% / 97.30%
mutants, all / control                   26 of 30 / 17/20      not measured          27 of 30 / 17/20
=======================================  ====================  ====================  ====================

Every own check of ``make signoff`` passed on the build: the floorplan
rules (utilization 53.80% at the floorplan, 55 spare groups, farthest point
133.3 um), the clock check on the flow's and on sign-off's parasitics, the
exchange check, the two-instance check from netlists and from models, the
Liberty check, the constant-register check, the hand-off SDC check and its
self-test, the four-state reset check on the RTL, the synthesized and the
routed netlists and its self-test, the scan shift through the eight chains
(782 or 781 flops on ``clk``, 573 on ``aclk``), the equivalence proof of the
routed netlist, the base check and its self-test on the new fingerprint,
and the antenna and abutted self-tests. The power modes passed their
targets, and the tree below the root gate drew 0.304 mW in blanking, its
five buffers and 31 gates, with six delay cells behind the column and gap
gates (0.026 mW) that follow the placement. The pin-order file is
byte-identical to release 1.3.1's and the LEF's outline and 408 pin shapes
are the same; its antenna figures and obstructions follow the new routing.

.. figure:: ../doc/images/routed.png
   :width: 60%

   The routed block of run 024, release 1.4.


Run 025: timing at 137 MHz
==========================

Run 025 times run 024's layout with ``signoff run
signoff/ventoux_mac_137mhz.toml --only timing --out`` a folder of its own,
whose functional mode reads the block's SDC and then
``constraints/ventoux_mac.func_137mhz.sdc``, which defines ``clk`` and
``aclk`` again at 7.299 and 14.598 ns. Setup slack reads +1.016 ns at the
slow corner and hold +0.120 ns at the fast corner, and every slack,
clock, constraint and electrical check passed. Its ``sdc`` check failed on
two items alone::

    fail target/clk: 7.299 ns (at most 6.666), the shortest period of any mode, against the design's target_ns
    fail target/aclk: 14.598 ns (at most 13.332), the shortest period of any mode, against the design's target_ns

The check holds the SDC's periods to the targets of design.json, which
names the 150 MHz grade; the run times the slower clocks on purpose. Power
and the idle modes were not measured at 137 MHz.


Run 026
=======

Run 026 is ``make signoff`` from a clean checkout of the tag ``v1.4``
(commit d07a588), with an empty build folder. It took 44 minutes and ended
with exit status 0. The final DEF, the LEF, the three Liberty models and
the pin-order file came out byte-identical to run 024's, and ``make
check-base`` matched all 11 sections of ``eco/base.fingerprint``. The
sign-off command gave::

    SIGNOFF PASS ventoux_mac: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

(the lock check had nothing to compare, since no locked files stood beside
that clone). Every own check passed: the floorplan rules, the clock check
at three corners on the flow's and on sign-off's parasitics, the exchange
and two-instance checks, the Liberty check at 718 of 718 arcs at each
corner, the constant-register check, the hand-off SDC check, the base
check, the four-state reset check on the RTL, the synthesized and the
routed netlists, the scan shift through the eight chains, the equivalence
proof, the power modes (blanking 3.24, disabled 2.69, disabled with pixels
2.98 mW) and the self-tests of the hand-off, reset, two-instance, antenna
and base checks, each of whose planted faults failed as intended.


Not run or not checked
======================

- The kit's extra DRC rules, as in every release over 10,000 cells.
- Sign-off does not trace the scan chains; the own scan-shift simulation
  flushes all eight with every gate forced open.
- The fill widths 3 and 5 were not built at this grade.
- The 137 MHz run times the layout alone; power and the idle modes were
  measured at 150 MHz only.
