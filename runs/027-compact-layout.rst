.. ===========================================================================
.. 027-compact-layout.rst
.. Release 1.5: the compact layout, runs 027 to 034
.. ===========================================================================

==========================================
Runs 027 to 034: release 1.5
==========================================

Release 1.5 adds a compact layout of the block beside the drop-in layout
of release 1.4. Both are layouts of the one cell ``ventoux_mac`` from
release 1.4's RTL and synthesized netlist, so REVISION reads 0x10 and the
latency C stays 216 in both. The compact layout is sized for 70% starting
utilization, 1124.16 x 1405.20 um (1.580 mm2, 22.8% below the drop-in's
2.047 mm2), with the drop-in's clocks, constraints, pins and port budgets
(specification section 12.7). ``make LAYOUT=compact`` builds it in
``build/ventoux_mac-compact`` and ``signoff/ventoux_mac_compact.toml``
judges it.

This record covers run 027, the first compact placement, runs 028 and 029,
the first routed trials, run 030, the kit's extra DRC rules on the drop-in
layout, run 031, the compact trials after the review, run 032, the release
build of both layouts from an empty build folder, run 033, the extra DRC
rules on the compact layout, and run 034, ``make signoff`` from a clean
checkout. Timing is on sign-off's parasitics, setup at the slow corner and
hold at the fast corner, and power at the typical corner, unless a row
says otherwise.


Changes
=======

- ``LAYOUT`` selects the layout (``dropin`` by default, or ``compact``),
  with its build folder, sign-off configuration and settings
  (``flow/compact.mk`` over the drop-in's). The synthesized netlist in
  ``build/ventoux_mac`` serves both. ``make signoff`` builds and judges
  both layouts in turn.
- The floorplan check takes the target of the layout that it judges:
  53% and SPARE_REACH (150 um) for the drop-in, 70% and 135 um for the
  compact layout. ``make check-floorplan-target-selftest`` holds each
  layout to the other's target and must see it fail on utilization. The
  check now also samples both ends and edges of every row (run 029).
- ``make check-pin-order`` compares the compact layout's pin-order file
  with the drop-in's, edge by edge; its self-test fails on two swapped
  east pins.
- Flow: further trunk buffers for late gates (``GATE_TREE_TRUNKS``), delay
  cells taken out of a late gate before routing (``GATE_LATE_REPAIR``),
  and spare groups in a strip of rows narrower than a group beside the
  SRAM halos. The drop-in layout keeps one trunk and release 1.4's
  repair, and its final DEF is byte-identical to release 1.4's.
- Sign-off: ``signoff/ventoux_mac_compact.toml`` with a die-area goal of
  1,579,670 um2, and ``signoff/ventoux_mac_extra_rules.toml`` for the
  kit's extra DRC rules on either layout's GDS.
- Tests owed by release 1.4: ``tb/reset_cases_tb.sv`` with review rows V1
  and V3 and checks of the line buffer's gates and read timers; the
  mutant survivors on copies of the RTL (``make mutant-tests``) and two
  proofs (``make mutant-proofs``), all in ``make ci``.


Run 027: first compact placement
================================

The floorplan placed release 1.4's netlist (586,766 um2 of cells after
scan replacement, with 2,038 tie cells, and the five SRAMs) at 70.1%. The
placement ran at a density of 0.72, set from the floorplan table above the
final fill of about 66%. Global placement started at 59.0% and ended with
an overflow of 0.099, and every floorplan rule passed (42 of 42). The
cells stayed in their bands, as this table of cell area by region shows
beside the plan of section 12.7.

===========  ============  ==================  ==================
Region       Rows (um2)    Planned (run 024)   Placed (run 027)
===========  ============  ==================  ==================
north band   406,290       282,453 (69.5%)     264,507 (65.1%)
channel 1    45,164        23,386 (51.8%)      27,194 (60.2%)
channel 2    45,164        25,683 (56.9%)      29,284 (64.8%)
east column  343,450       221,081 (64.4%)     209,687 (61.1%)
south band   153,226       102,804 (67.1%)     91,268 (59.6%)
===========  ============  ==================  ==================

The worst setup slack of each unit at placement is given here beside the
drop-in's placement of release 1.4. The figure in parentheses counts the
endpoints under the +0.6 ns screen of review rows F2 and K4.

==========================  ==============  ==============
Unit                        run 024 placed  run 027 placed
==========================  ==============  ==============
front end                   +0.749 (0)      +0.796 (0)
line buffer and SRAM read   +0.457 (160)    +0.460 (160)
fill                        +0.464 (2)      +0.550 (4)
CORDIC                      +0.516 (3)      +0.560 (1)
ports and top level         +0.776 (0)      +0.930 (0)
==========================  ==============  ==============

Every unit placed at least as well as in the drop-in layout. The SRAM read
stays under the screen in both, because the SRAM's own access time sets
it, and the fill and CORDIC keep four and one endpoints under it, which
run 024 showed to gain at sign-off. The placement was taken on to the tree
and extraction.


Runs 028 and 029: first routed trials
=====================================

Run 028 took run 027 to sign-off. Detailed routing ended with no
violation, and sign-off passed every check but ``record``, which needs a
row of its own in ``runs/signoff.csv``: setup +0.404 ns, hold +0.118 ns,
power 66.73 mW. The clock check failed::

    FAIL clk insertion delay: 5482 sinks from 2.299 to 2.770 ns, window 2.20 to 2.70 ns, 152 outside,
         e.g. u_line_buffer.win_centre_conf[0]$_DFF_P_/CLK 2.730

The 168 window registers behind ``u_line_buffer.u_window_gate`` came
0.24 ns late. The tree stage had moved four late gates (fill, capture,
CORDIC, result pad) onto the trunk, which then drove four group buffers
and four gates, its fanout limit, and the window gate was the fifth (review
row Y2). It stayed behind ``gate_clock_group_0``, whose buffer stood at the
window gate in the mouth of channel 2 and whose net ran 480 um to the
result gate in the south band, so the group's clock arrived at 1.81 ns
against 1.65 to 1.69 ns for the other groups.

``GATE_TREE_TRUNKS`` now allows a second trunk buffer beside the first, on
the root gate's net, for the late gates that the first has no room for.
The compact layout takes two; the drop-in keeps one, and its rebuild gave
a byte-identical final DEF. In run 029 the window gate moved onto the
second trunk and the clock check passed at every corner: ``clk`` 2.292 to
2.574 ns on sign-off's parasitics, skew 0.282 ns. Sign-off again passed
every check but ``record``, with setup +0.510 ns and hold +0.119 ns.

The review of the compact floorplan and its clock tree (rows Z1 to Z4)
read run 029. Its spare groups reached every point of the rows within
134.5 um by the floorplan check, but the check's 10 um grid stepped over
the 8 um of rows at the west end of the east column beside S1, where a
point lay 139.6 um from the nearest group (row Z1). The check now samples
both ends and edges of every row, and fails run 029::

    FAIL spare coverage: largest distance to the nearest group centre 139.6 um at (718.1, 688.0),
         limit 135 um (SPARE_REACH 150 um)

The two tiles above that point hold free rows over the SRAMs only in the
28.0 um strip east of the halos, narrower than a group's 29.3 um, and got
no group. A tile whose rows allow no group under its centre now takes the
group in such a strip with the group's middle inside the tile.


Run 030: the kit's extra DRC rules on the drop-in layout
========================================================

``signoff run signoff/ventoux_mac_extra_rules.toml --only drc -D
layout=ventoux_mac --out build/signoff/extra-rules-dropin`` ran the kit's
full deck on the drop-in layout, whose final DEF is byte-identical to
release 1.4's: 862 rules against the 590 of a release run, with no marker,
in 2,306 s (38 minutes, most of it on one core for the extra rules)::

    PASS  drc          3 of 3 items passed, 2306 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked


Run 031: compact trials after the review
========================================

With the strip groups the compact layout held 42 groups, and the farthest
point of its rows lay 126.9 um from one. The placement moved, and the tree
stage left two gates of the southern group late while they already held
delay cells (review row Y1): the burst gate's registers at +0.103 ns from
the mean with two cells and the result pad's at +0.087 ns with one. The
trims can only swap such cells, and the latest registers reached
2.681 ns::

    FAIL clk insertion margin: 0.122 ns above 2.20 and 0.019 ns below 2.70, at least 0.050 ns

With ``GATE_LATE_REPAIR = chains`` a gate that stays late behind its delay
cells takes them out, nearest its registers first, before the block is
routed, and moves onto a trunk if it is still late without any. At the
tree stage of the next trial nine gates gave up cells (the burst gate from
+0.086 to +0.015 ns) and the window and CORDIC gates moved onto a trunk,
and the clock check passed: ``clk`` 2.302 to 2.588 ns, margins 0.102 and
0.112 ns, skew 0.286 ns. The drop-in keeps ``lift``, release 1.4's repair,
and its final DEF stayed byte-identical.

The transition report then found loads over the 0.60 ns data limit on the
compact layout, though sign-off's own slew check, against the Liberty's
limits, passed::

    worst input transition 0.794 ns at load_slew5774/A, limit 0.60 ns
    FAIL transition limit: 3 input pins over 0.60 ns at the slow corner

The worst was a scan hop from a flop at the west end of channel 2 to one
at the west end of channel 1, whose route ran 2,282 um round the SRAM
column for pins 333 um apart; the compact layout holds 29 such detoured
nets over 800 um, the drop-in layout 14. Repair had buffered it on the
straight line over S1 and S2, where no row is, so both of its buffers
stood at the west ends and the wire stayed whole. The router's timer
read that load at 0.437 ns on the same SPEF, whatever delay calculator
was set, so the ECO's repairs saw no fault. Four attempts followed, each
judged by the transition report on the finished layout:

==========================================================  ================  ======================
Attempt                                                     Worst load (ns)   Loads over 0.60 ns
==========================================================  ================  ======================
none (run 031b)                                             0.794             3
ECO buffers at the column's east edge, nets over 0.60 ns    0.794             3
the same for every such net over 0.30 ns (200 nets, kept)   0.623             1
and the ECO's repair margin at 20% or 15% in place of 5%    0.915, 1.374      5, 10
and drivers sized that the report's timer names             0.682             6
==========================================================  ================  ======================

The kept setting leaves one load over the limit,
``u_line_buffer.win_words[25]$_DFF_P_/D`` behind a nor2b_1 on 172 um, at
0.623 ns. It stands in ``signoff/pending``. The wider margins made repair
insert buffers on more nets round the column, and the sized drivers moved
the routes so that other nets came over the limit. The drop-in layout,
where no net reads over the limit by the flow's timer, is unchanged by
the ECO step.


Run 032: release build
======================

Both layouts were built from an empty build folder at commit 0f5ae43
(``make finish views`` and ``make LAYOUT=compact finish views``, side by
side at 4 threads each, 9 and 11 minutes). The drop-in layout came out
byte for byte as release 1.4's run 026 (final DEF, LEF, the three Liberty
models and the pin-order file) and matched ``eco/base.fingerprint``. The
compact layout's ECO and finish were then taken again at commit 9e53deb
with the buffers round the SRAM column. ``signoff run ... --record`` gave
``SIGNOFF PASS`` on both configurations (29 checks each, 14 and 12
minutes), and ``make LAYOUT=compact base-fingerprint`` wrote
``eco/compact.fingerprint``. The figures of both are given in this table.

==========================================  ===================  ===================
Figure                                      Drop-in              Compact
==========================================  ===================  ===================
die (um)                                    1279.68 x 1599.60    1124.16 x 1405.20
utilization at the floorplan                53.80%               70.12%
setup slack, slow                           +0.383 ns            +0.296 ns
hold slack, fast                            +0.120 ns            +0.117 ns
clk insertion (sign-off's parasitics)       2.293 to 2.552 ns    2.299 to 2.631 ns
aclk insertion                              2.462 to 2.488 ns    2.500 to 2.519 ns
clk skew                                    0.259 ns             0.333 ns
exchange spread, slow                       13 ps                14 ps
abutted links, hold at fast (netlists)      +0.446 ns            +0.550 ns
abutted links, setup at slow (netlists)     +4.139 ns            +3.806 ns
Liberty arcs within 3%                      2,154 of 2,154       2,154 of 2,154
workload power, typical                     66.22 mW             66.98 mW
blanking, disabled, disabled with pixels    3.24, 2.69, 2.98 mW  3.49, 2.87, 3.16 mW
IR drop, worse rail                         0.086%               0.086%
data transition, worst load                 0.535 ns             0.623 ns
placed cells                                34,597               35,055
wire length                                 1.682 m              1.730 m
spare groups, farthest point                55, 134.6 um         42, 126.9 um
==========================================  ===================  ===================

The compact layout saves 22.8% of the die and no power: it draws 0.76 mW
more, in switching on 11% more wire capacitance (306 against 275 pF at the
slow corner). The worst setup path of each unit, placed and on sign-off's
parasitics, is given here (review row K4).

==========================  ==============  ==============
Unit                        placed          signed off
==========================  ==============  ==============
front end                   +0.796 (0)      +0.779 (0)
line buffer and SRAM read   +0.460 (160)    +0.469 (103)
fill                        +0.550 (4)      +0.295 (16)
CORDIC                      +0.560 (1)      +0.534 (1)
result output               n/a             +0.889 (0)
==========================  ==============  ==============

The fill lost 0.255 ns from placement to sign-off, on the path from the
window register to the fill's column sums, which read +0.509 ns in run
029 before the ECO's buffers round the column; the screen of +0.6 ns kept
it above the +0.2 ns goal. Every own check passed on both layouts, but the compact layout's
transition report.

The release runs, ``signoff run signoff/ventoux_mac.toml --release`` and
``signoff run signoff/ventoux_mac_compact.toml --release`` on the builds
of run 032, both gave ``SIGNOFF PASS`` (30 checks each, exit status 0, 16
and 19 minutes with other runs beside them). The own row of
``signoff/pending`` is listed but is none of sign-off's checks.


Run 033: the kit's extra DRC rules on the compact layout
========================================================

``signoff run signoff/ventoux_mac_extra_rules.toml --only drc -D
layout=ventoux_mac-compact --out build/signoff/extra-rules-compact`` ran
the kit's full deck on the compact layout of run 032: 862 rules, no marker,
in 2,377 s (40 minutes)::

    PASS  drc          3 of 3 items passed, 2377 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

An earlier run on run 029's compact layout was stopped after 4 minutes,
when the review changed the layout.


Run 034: make signoff from a clean checkout
===========================================

``make signoff`` in a clean clone of commit 746eac4, with an empty build
folder, built and judged both layouts in turn in 6,642 s (111 minutes,
beside other runs). Both layouts came out byte for byte as run 032 (final
DEF, LEF, Liberty models and pin-order files; the drop-in's also as
release 1.4's), and ``make check-base`` passed on each against its
fingerprint. Sign-off gave ``SIGNOFF PASS`` on both (29 checks each; the
lock check is not applicable outside the project's own folder). Every own
check and self-test passed on both layouts but the compact layout's
transition report, the pending row, so make ended with exit status 2::

    worst input transition 0.623 ns at u_line_buffer.win_words[25]$_DFF_P_/D, limit 0.60 ns
    FAIL transition limit: 1 input pins over 0.60 ns at the slow corner
    make[2]: *** [scripts/checks.mk:216: report-data-slew] Error 1

Not run in this release: the 137 MHz timing of the compact layout, which
serves only the 150 MHz chip, and a metal revision of either layout.
