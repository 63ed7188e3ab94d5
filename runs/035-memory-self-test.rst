.. ===========================================================================
.. 035-memory-self-test.rst
.. Release 1.6: the memory self-test, runs 035 onwards
.. ===========================================================================

==========================================
Runs 035 onwards: release 1.6
==========================================

Release 1.6 adds a memory self-test (MBIST) of the five line-buffer SRAMs
to the RTL (specification section 5.6, interface section 5.2), since scan
reaches neither the arrays nor the paths between the line buffer's
registers and the macros. REVISION.BASE becomes 2, so REVISION reads 0x20;
the latency C stays 216, and the pins, pin order and outlines stay as in
release 1.5. Both layouts are built again from the new netlist. The
release also takes the compact layout's data transition, release 1.5's one
miss, back to its cause.

Timing is on sign-off's parasitics, setup at the slow corner and hold at
the fast corner, and power at the typical corner, unless a row says
otherwise.


Changes
=======

- RTL: the unit ``mbist`` (31 flops), the MBIST register at 0x024 in the
  register file, the self-test's selects on the line buffer's write
  enable, write address, write data, read bank and read address registers,
  its wake term in the root, control, write and capture gates, and the
  START decision beside the frame mark. BASE_REVISION is 2.
- Model and cases: the MBIST register over time, the refusals and the
  frames ignored during a test, in six of the locked testbench's twelve
  runs (11 accepted tests, every macro injected once, addresses 0 and 255).
- A faulty-SRAM bench (``tb/mbist_fault_tb.sv`` with its own array core
  under the kit's macro model): stuck-at 0 and 1, aliased addresses,
  coupling, transition faults and a stuck read bit, each against the FAIL
  bit and first failing address that its March order predicts, plus a
  fault-free run; on the RTL, the synthesized netlist and both routed
  netlists (``make mbist-faults``, ``mbist-faults-synth``,
  ``mbist-faults-final``), in ``make ci`` and ``make signoff``.
- Synthesis at high effort (below, run 035).
- ``make power-modes`` adds the self-test's window, against 69.1 mW.
- ``make paths-by-unit`` lists the worst setup path of every unit, the
  self-test among them, at placement.


Run 035: trial synthesis
========================

The unit was synthesized alone first, with its clock gate (the flow's
synthesis at medium effort, slow corner): 4,515 um2 before scan
replacement, 342 cells of which 31 flops, about 4,965 um2 with scan flops.
The reductions of the compares (97 four-input NAND and NOR cells) and the
sequencing make up the rest. The design choices that keep it this small
are given in specification section 5.6: the read address register counts
the addresses, the write address register holds the compare's address,
the compares are reductions against the fixed background words, and the
injection target rides in the first-failure registers, so the only
injection register is its enable.

In the whole netlist the change added 4,678 um2 at the floorplan, which
put the drop-in layout at 54.04% against its 53 +/- 1% band, as review
row M1 foresaw. The synthesis report of that netlist estimated the worst
slack at -1.39 ns (ideal clocks, wires by fan-out). Two other syntheses of
the same RTL were tried, each a setting of the flow's synthesis, and
judged by the floorplan's utilization and the synthesis estimate:

==========================  ===============  ===================  =============  ==============
Synthesis                   Cell area (um2)  Floorplan, drop-in   Est. slack     Kept
==========================  ===============  ===================  =============  ==============
medium effort (release      969,727          54.04%               -1.39 ns       no
1.5's setting)
medium effort, area goal    969,727          54.04%               -1.39 ns       no (the same
                                                                                 netlist)
high effort                 962,421          53.67%               -1.25 ns       yes
==========================  ===============  ===================  =============  ==============

High effort builds the netlist again at medium effort and keeps the
better one; it gave 7,306 um2 less cell area and a better estimate, so
the slack that the report shows is recovered as area without a loss of
timing. The compact layout reads 69.95% at its floorplan. The tie cells
were not touched (specification section 12.2).


Run 036: both layouts from the new netlist
==========================================

Both layouts were built from the netlist of run 035 with release 1.5's
flow (``make finish views`` and ``make LAYOUT=compact finish views``, side
by side at 4 threads each, 21 and 27 minutes) and judged by ``signoff
run`` on each configuration. Every check passed on both but ``record``,
whose figures (wire length among them) still held release 1.5's; the
function checks of the drop-in run read the cases from before the model's
self-test cases were merged, and passed on the compact run, which read
them (bench, gate-level runs, coverage 99.71% of lines and 97.66% of
branches, mutants 27 of 30 and 18 of 20).

=========================================  ===================  ===================
Figure                                     Drop-in              Compact
=========================================  ===================  ===================
setup slack, slow                          +0.471 ns            +0.220 ns
hold slack, fast                           +0.119 ns            +0.121 ns
clk insertion, flow's parasitics           2.259 to 2.551 ns    2.316 to 2.637 ns
aclk insertion, flow's parasitics          2.482 to 2.528 ns    2.521 to 2.556 ns
workload power, typical                    66.88 mW             68.14 mW
static IR drop, worse rail                 0.096%               0.186%
placed cells                               34,379               34,681
wire length                                1.770 m              1.818 m
data transition, worst load                0.557 ns             0.764 ns (7 over)
=========================================  ===================  ===================

The self-test's paths at placement (drop-in, ``make paths-by-unit``)
read +0.895 ns at worst, from a capture register to the first failing
address, above the +0.6 ns screen that every unit is held to. The
compact layout's worst setup path is ``u_axi_reset.second_q`` to
``s_axi_awready``, an output port in its AXI budget, and the flow's own
last report read -0.237 ns on ``scan_en`` to a capture register's scan
enable, a path that exists only in the flow's SDC, which leaves
``scan_en`` free; both sign-off modes hold it constant. The drop-in
layout's own checks all passed: floorplan (53.67%, 55 groups, 134.6 um),
exchange, two instances (hold +0.461 ns from netlists), Liberty (724 arcs
at each corner), constant registers, hand-off SDC, reset checks, scan shift
(786 or 787 flops a ``clk`` chain, 578 on ``aclk``), equivalence of the
routed netlist, and the power modes: blanking 3.46, disabled 2.89,
disabled with pixels 3.19 and the self-test 17.55 mW against 4.0, 3.0, 3.5
and 69.1 mW.


Run 037: the drop-in layout at 137 MHz
======================================

Run 037 times run 036's drop-in layout with ``signoff run
signoff/ventoux_mac_137mhz.toml --only timing`` and a folder of its own, as
run 025 did for release 1.4. Setup slack reads +1.104 ns at the slow
corner and hold +0.119 ns at the fast corner, and every slack, clock,
constraint and electrical check passed. The ``sdc`` check failed on the
two items that hold the periods to design.json's 150 MHz targets, as in
run 025::

    fail target/clk: 7.299 ns (at most 6.666), the shortest period of any mode, against the design's target_ns
    fail target/aclk: 14.598 ns (at most 13.332), the shortest period of any mode, against the design's target_ns


Run 038: the compact layout's data transition at its cause
==========================================================

Release 1.5 left one load of the compact layout at 0.623 ns against the
0.60 ns data transition, after four attempts that all worked the router's
repair. The new netlist on release 1.5's flow (run 036) read 0.764 ns with
seven loads over the limit. The cause lies in the floorplan and the scan
order: scan hops and repair buffers on nets between the two channels run
round the SRAM column, and the router's timer reads such long extracted
nets lower than the report's timer, so its repairs leave them. Three
changes were tried, first on release 1.5's netlist (trials A to F) and
then on the new one; ``make report-long-nets`` lists the routed nets over
800 um with their pin span.

- Scan order. The chains are stitched by location on the column's east
  side only, each channel taken in two stripes from its mouth inwards and
  back, and stitched again after legalization with the tie groups. No
  scan hop crosses the column any more (15 on the drop-in and 11 on the
  compact layout before, counted at placement).
- Channel cells at the mouth. Cells in a channel whose loads lie outside
  it were held at the channel's mouth during placement. At 100 um from
  the mouth the first ECO round left 20 loads over the limit (1.024 ns),
  and at 200 um the mouth of channel 2 filled, the router ran nets with
  pins 167 um apart for 1,711 um, 39 loads came over (1.969 ns) and the
  drop-in's detailed route took 891 s against 173 s. The change was taken
  out again; its cause, the bank words that cross from the capture
  registers of channel 1 to the row selection in channel 2, stays.
- The last drivers by the report's timer. After the ECO's detailed route
  the block is extracted as finish extracts it and handed to the
  transition report's timer (OpenSTA), and the driver of each load over
  the limit less the ECO's 5% margin takes the next size where it fits in
  its row, pushing up to 40 neighbours along it; only the nets of the
  changed cells are destroyed and routed again, in up to three rounds. A
  driver with no larger size gets a buffer beside it (sg13g2_buf_4) that
  takes over its net. On release 1.5's netlist one load stayed at
  0.646 ns behind an a221oi_1, which has no larger size, which is why the
  buffer was added; on the new netlist the sizing alone met the limit and
  no buffer was placed, so that branch has not run on a routed block.

On the new netlist the compact layout's ECO sized five drivers in its
first round (17 cells moved, 29 nets routed again) and one in its second,
and the drop-in's one. The figures before and after, on sign-off's
parasitics (``signoff run`` on both, every check passed but ``record``):

==========================================  ===================  ===================  ===================
Figure                                      Compact, run 036     Compact, run 038     Drop-in, run 038
==========================================  ===================  ===================  ===================
data transition, worst load                 0.764 ns (7 over)    0.566 ns             0.568 ns
setup slack, slow                           +0.220 ns            +0.373 ns            +0.424 ns
hold slack, fast                            +0.121 ns            +0.107 ns            +0.124 ns
workload power, typical                     68.14 mW             67.37 mW             66.86 mW
wire capacitance, slow                      324.6 pF             323.6 pF             298.9 pF
nets over 800 um, final (over 2x span)      not counted          87 (51)              95 (54)
placed cells                                34,681               35,538               34,432
==========================================  ===================  ===================  ===================

Release 1.5's final layouts held 63 nets over 800 um on the compact layout
(18 longer than twice their pin span) and 72 (43) on the drop-in layout,
so the count of long nets rose, while the scan hops round the column are
gone and the worst load meets the limit on both layouts. The remaining
detours are repair buffers on the bank words between the channels, which
the router places on the straight line over the SRAMs. The compact
layout now draws 0.50 mW more than the drop-in layout, against 0.76 mW
in release 1.5.


Run 039: release build
======================

Both layouts were built at commit facd48d from an empty build folder, side
by side at 4 threads each, and came out byte for byte as run 038 (final
DEF, routed netlist and SPEF, and the synthesized netlist). ``signoff run
signoff/ventoux_mac.toml --record`` gave ``SIGNOFF PASS`` (29 checks).
``make base-fingerprint`` and ``make LAYOUT=compact base-fingerprint``
wrote ``eco/base.fingerprint`` and ``eco/compact.fingerprint`` from this
build (commit c869726); release 1.5's fingerprints, checked against the
new bases first, failed on 9 of their 11 sections each, as a check of a
changed base must. ``make pictures`` wrote the pictures of the documents
(commit 7863cd0). The machine stopped before the compact layout's record
and the release runs, and the build folder was lost with it.


Run 040: release build again, record and release runs
======================================================

Both layouts were built once more from an empty build folder, at commit
7863cd0 (``make synth``, then ``make finish views`` and ``make
LAYOUT=compact finish views`` side by side at 4 threads each: under a
minute, 5 and 7 minutes). Final DEF, routed netlist, LEF and the Liberty
models are identical to those of run 042's clean checkout, and ``make
check-base`` passed there against the fingerprints of run 039, so the
bases are run 039's. The GDS files differ from run 042's only in the
dates of their structures. ``make pictures`` on this build drew the
layouts picture of run 039 pixel for pixel (the PNG files differ in their
metadata only).

``signoff run ... --record`` on each configuration gave ``SIGNOFF PASS``
(29 checks each) and wrote ``runs/signoff.csv`` (commit 1ee772e). The
release runs, ``signoff run signoff/ventoux_mac.toml --release`` and
``signoff run signoff/ventoux_mac_compact.toml --release``, each in a
folder of its own, then both gave ``SIGNOFF PASS`` with 30 checks passed,
the record among them, and exit status 0 (about 8 minutes each, side by
side)::

    SIGNOFF PASS ventoux_mac: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ventoux_mac-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures of both layouts, from sign-off and from the own checks of run
042 on the same layouts, are given in this table. Clock figures are on
sign-off's parasitics; power modes come from ``make power-modes``.

==========================================  ===================  ===================
Figure                                      Drop-in              Compact
==========================================  ===================  ===================
utilization at the floorplan                53.67%               69.95%
setup slack, slow                           +0.424 ns            +0.373 ns
hold slack, fast                            +0.124 ns            +0.107 ns
clk insertion, slow                         2.332 to 2.583 ns    2.321 to 2.595 ns
aclk insertion, slow                        2.512 to 2.536 ns    2.478 to 2.504 ns
clk skew, aclk skew                         0.252, 0.024 ns      0.274, 0.026 ns
exchange spread, slow and fast              9 and 4 ps           14 and 6 ps
abutted links, setup at slow (netlists)     +4.176 ns            +3.994 ns
abutted links, hold at fast (netlists)      +0.431 ns            +0.540 ns
abutted links, hold at fast (models)        +0.504 ns            +0.615 ns
Liberty arcs within 3%                      724 of 724, x3       724 of 724, x3
workload power, typical (sign-off)          66.86 mW             67.37 mW
blanking, disabled, disabled with pixels    3.42, 2.86, 3.15 mW  3.56, 2.93, 3.22 mW
memory self-test window                     17.53 mW             18.02 mW
IR drop, worse rail                         0.073%               0.088%
data transition, worst load                 0.568 ns             0.566 ns
synthesized, placed cells                   25,515, 34,432       25,515, 35,538
wire length                                 1.792 m              1.811 m
spare groups, farthest point                55, 134.6 um         42, 126.9 um
nets over 800 um (over twice their span)    95 (54)              87 (51)
coverage, lines and branches                99.71%, 97.66%       the same
mutants, all and control                    27 of 30, 18 of 20   the same
==========================================  ===================  ===================

The worst setup path of each unit at placement (estimated parasitics) and
on the routed block (the flow's parasitics), from ``make paths-by-unit``
and ``make paths-by-unit UNIT_STAGE=final``, with the count of endpoints
under +0.6 ns in brackets, is given here (review rows F2 and K4). The
memory self-test's worst path runs from a capture register to the first
failing address.

==========================  ==============  ==============  ==============  ==============
Unit                        Drop-in placed  Drop-in routed  Compact placed  Compact routed
==========================  ==============  ==============  ==============  ==============
front end                   +0.654 (0)      +0.479 (1)      +0.979 (0)      +0.613 (0)
line buffer and SRAM read   +0.449 (160)    +0.424 (162)    +0.449 (160)    +0.297 (62)
fill                        +0.492 (6)      +0.455 (9)      +0.499 (4)      +0.536 (4)
CORDIC                      +0.605 (0)      +0.344 (8)      +0.645 (0)      +0.341 (8)
result output               +1.958 (0)      +1.877 (0)      +1.476 (0)      +0.403 (7)
memory self-test            +0.939 (0)      +0.693 (0)      +1.049 (0)      +0.367 (11)
==========================  ==============  ==============  ==============  ==============

The self-test's paths pass the +0.6 ns screen at placement on both layouts.
On the compact layout they lose 0.68 ns to the routed block, by the flow's
parasitics, on which sign-off's whole-block slack of +0.373 ns reads
+0.297 ns; the line buffer's SRAM read paths lie under the screen on both
layouts from placement on, as in release 1.5 (run 032), and set the
drop-in's slack.


Run 041: the kit's extra DRC rules on both layouts
==================================================

``signoff run signoff/ventoux_mac_extra_rules.toml --only drc -D
layout=ventoux_mac --out build/signoff/extra-ventoux_mac``, and the same
with ``layout=ventoux_mac-compact``, side by side on the GDS files of run
040, ran the kit's full deck of 862 rules with no marker, in 1,096 s (18
minutes) on the drop-in layout and 961 s (16 minutes) on the compact
layout::

    PASS  drc          3 of 3 items passed, 1096 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    PASS  drc          3 of 3 items passed, 961 s


Run 042: make signoff from a clean checkout of 7863cd0
======================================================

``make signoff`` in a clean clone of commit 7863cd0, with an empty build
folder, built and judged both layouts in turn in 48 minutes, beside run
040. Every own check and self-test passed on both layouts: floorplan and
its target self-test, clock on the flow's and on sign-off's parasitics,
exchange, two abutted instances and its self-test, Liberty (724 arcs at
each corner), constant registers, hand-off SDC and its self-test (58 and
57 comparisons), base against its fingerprint, four-state reset and scan
shift, equivalence of the routed netlist, power modes, data transition,
antenna LEF self-test, the memory self-test's 17 fault cases on the routed
netlist (and on the synthesized netlist), and the compact layout's pin
order and its self-test. Sign-off failed one check on each layout,
``record``, because the committed ``runs/signoff.csv`` still held release
1.5's figures, and make ended with exit status 2::

    SIGNOFF FAIL ventoux_mac (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL ventoux_mac-compact (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The record of run 040 was committed next (1ee772e), and the clean checkout
was run again (run 043).


Run 043: make signoff from a clean checkout of 1ee772e
======================================================

``make signoff`` in a clean clone of commit 1ee772e, which holds run
040's record, with an empty build folder, built and judged both layouts in
turn in 2,787 s (46 minutes, beside other runs) and ended with exit status
0. Both layouts came out as run 040 (final DEF, routed netlist, LEF,
Liberty models and pin-order file identical), ``make check-base`` passed
on each against its fingerprint, every own check and self-test passed as
in run 042, and sign-off passed every check::

    SIGNOFF PASS ventoux_mac: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ventoux_mac-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

CI (``.ci/run`` with an empty HOME) passed on the same commit: 26 passed,
0 failed, in 330 s. The commits after 1ee772e change records and
documents only.

Not run in this release: the 137 MHz timing of the compact layout, which
serves only the 150 MHz chip, a metal revision of either layout, and
``make power-split`` on the compact layout.


Run 044: the release layout at 137 MHz
======================================

``signoff run signoff/ventoux_mac_137mhz.toml --only timing`` on run 040's
drop-in layout, in a folder of its own, as runs 025 and 037: setup slack
+1.057 ns at the slow corner and hold +0.124 ns at the fast corner, and
every slack, clock, constraint and electrical check passed. The ``sdc``
check failed on the same two items as before, which hold the periods to
design.json's 150 MHz targets::

    FAIL  sdc          19 of 21 items passed, 128 s
    target/clk 7.299 ns (at most 6.666), the shortest period of any mode, against the design's target_ns
    target/aclk 14.598 ns (at most 13.332), the shortest period of any mode, against the design's target_ns
