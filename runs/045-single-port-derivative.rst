.. ===========================================================================
.. 045-single-port-derivative.rst
.. Release 1.7: the single-port derivative, runs 045 onwards
.. ===========================================================================

==========================================
Runs 045 onwards: release 1.7
==========================================

Release 1.7 adds a third build of the one RTL, the single-port derivative
(specification sections 12.8, 12.9 and 17), with six
RM_IHPSG13_1P_256x32_c2_bm_bist macros in the line buffer and an outline of
its own. The variant is chosen by the design file: ``design.json`` lists
``rtl/variant_two_port.sv`` and ``design_sp.json`` lists
``rtl/variant_single_port.sv``. REVISION reads 0x30 (BASE 3) in the
derivative. Release 1.6's two layouts stay as released.

Timing is on sign-off's parasitics, setup at the slow corner and hold at
the fast corner, and power at the typical corner, unless a row says
otherwise.


Changes
=======

- RTL: the variant package, six banks rotating modulo 6 in the line
  timing and the line buffer, the halo words written at t0 + 176 to
  t0 + 181 before a burst that starts two edges later (the result pad
  drops from 4 to 2 stages, so C stays 216), the single-port wrapper, one
  idle edge between March elements 0 and 1, macro 5's FAIL at read bit 19.
- Simulation-only checks: every assertion starts once a reset has reached
  its unit, and a row-order check in the line buffer stamps each SRAM word
  with its bank's row and fails a burst that reads another row's word.
- Model, cases and benches for both variants (``tests/cases_sp``, the
  faulty-SRAM bench on the single-port core, directed line periods,
  the test-mode case).
- Flow: ``make LAYOUT=sp``, ``flow/sp.mk``, the sign-off configuration
  ``signoff/ventoux_mac_sp.toml`` and one settings file a variant for the
  macro and the constant read bits.


Run 045: trial synthesis of the derivative
==========================================

The derivative's design file was synthesized with release 1.6's script at
commit 6d5394a. Its standard cells take the same area as the two-port
netlist's, and the macros are 184,401 um2 smaller, as this table gives.

=======================  =============  ==============
Figure                   Two-port       Derivative
=======================  =============  ==============
cells (macros included)  25,520         25,762
registers                6,077          6,051
area, macros included    962,421 um2    778,367 um2
standard cells           481,089 um2    481,436 um2
estimated worst miss     0.59 ns        0.53 ns
=======================  =============  ==============

The two-port netlist of the same commit is byte-identical to release
1.6's (sha256 c90dd520...), and stayed so at every later commit of this
release.


Run 046: release 1.6's layouts from the release 1.7 sources
===========================================================

``make finish views`` and ``make LAYOUT=compact finish views`` rebuilt
both two-port layouts from the sources of commit c9a52cc, and ``make
check-base`` read "11 sections match, 0 differ" on each. ``make
equivalence-synth`` proved the two-port netlist equal to the release 1.7
RTL (EQUIVALENT, exit 0, 9 s). Both layouts were built again from the
merged flow at commit a14a651, with the same result.


Run 047: the derivative's floorplan, placement and first routed builds
======================================================================

The outline was fixed at 1170.24 x 1462.80 um (53.06% at the floorplan)
from the derivative's netlist, and the six macros stand in one column on
the west edge, in three facing pairs (specification sections 12.8 and
12.9). At placement every unit met the +0.6 ns screen but four macro read
paths at +0.598 ns, and global routing ended with no overflow. The first
routed build had 72 nets over 800 um, 38 of them more than twice their
pin span, because repair buffers of the shared write data and addresses
stood in channel 2 and their wires ran round the column. Buffering the
nets round the column from 0.30 ns, as in the compact layout, left 37 and
9 (commit 9316500, specification section 12.9.3). A second build from an
empty folder matched that base exactly, and its fingerprint is
``eco/sp.fingerprint``.


Run 048: the derivative's release build and record
==================================================

The derivative was built from an empty folder at commit a14a651 (``make
LAYOUT=sp finish views``, 4 threads, 12 minutes), and ``make LAYOUT=sp
check-base`` matched ``eco/sp.fingerprint`` (11 sections). ``signoff run
signoff/ventoux_mac_sp.toml --record`` gave SIGNOFF PASS with 29 checks
and wrote the derivative's rows of ``runs/signoff.csv`` (commit 0facc84).
These lines are from its report::

    PASS  slack        30 of 30 items passed, 124 s
    PASS  power        4 of 4 items passed, 329 s
    PASS  ir           2 of 2 items passed, 412 s
    PASS  drc          3 of 3 items passed, 786 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS ventoux_mac-sp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================================  ===================
Figure                                 Derivative
=====================================  ===================
setup slack, slow                      +0.586 ns
hold slack, fast                       +0.122 ns
workload power, typical                66.86 mW
SRAM power in the workload             19.73 mW
static IR drop, worse rail             0.051%
placed cells                           33,783
standard-cell area, placed             652,531 um2
wire length                            1.656 m
coverage, lines and branches           99.72% and 98.03%
mutants, all and control               27 of 30, 18 of 20
strip                                  85,031 cycles
=====================================  ===================

The idle and self-test powers of the same build, by ``make LAYOUT=sp
power-modes`` with the derivative's cases, are 3.45 mW in blanking,
2.92 mW disabled, 3.23 mW disabled with pixels, 11.66 mW in reset and
26.85 mW during the self-test, against 4.0, 3.0, 3.5 and 69.1 mW.
``make power-split`` and ``make report-area-split`` on the builds of this
commit give the area and power by unit and by macro in the README and
specification section 12.8.


Run 049: record runs of the two-port layouts
============================================

``signoff run --record`` on ``signoff/ventoux_mac.toml`` and
``signoff/ventoux_mac_compact.toml``, on the layouts rebuilt in run 046,
gave SIGNOFF PASS with 29 checks each and left their rows of
``runs/signoff.csv`` unchanged: setup +0.424 and +0.373 ns, hold +0.124
and +0.107 ns, workload power 66.86 and 67.37 mW, as in run 040. The two
runs went side by side with the derivative's extra DRC run and a clean
checkout's build, at a load of about 27 on 15 cores, and no check timed
out.


Run 050: the kit's extra DRC rules on the derivative's GDS
==========================================================

``signoff run signoff/ventoux_mac_extra_rules.toml --only drc -D
layout=ventoux_mac-sp -D variant=single_port -D synthesis=ventoux_mac_sp
-D design=design_sp.json`` ran 862 KLayout rules on the GDS of run 048 and
found no marker (2,332 s under load). The macros are black boxes there,
and density was not checked, as in run 041.


Run 051: release runs of the three configurations
=================================================

``signoff run CONFIG --release`` on the builds of runs 046 and 048, one
configuration after another, gave::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS ventoux_mac-sp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS ventoux_mac: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS ventoux_mac-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each ended with exit status 0. The work tree held commit 75a7514 at the
start, and the commits made while the runs went change own checks,
scripts and documents only, none of which sign-off reads. The builds are
those of commit a14a651, whose layouts no later commit changes.


Run 052: make signoff from clean checkouts of 0facc84
=====================================================

Three clean clones of commit 0facc84, each with an empty build folder,
ran the three parts of ``make signoff`` side by side to finish in time:
``make signoff`` in the first ran the drop-in layout's part (the flow to
GDS and views, ``signoff run``, the own checks) and was stopped once it
had passed on to the compact layout, and ``make LAYOUT=compact
signoff-layout`` and ``make LAYOUT=sp signoff-layout``, the steps that
``make signoff`` runs for those layouts, ran in the other two. The runs
went at a load of 15 to 30 on 15 cores, beside the release runs and CI.

The results are given in this table.

============  ===========================  ==========================================
Layout        Sign-off in the part         Own checks and exit status of the part
============  ===========================  ==========================================
drop-in       SIGNOFF PASS, 30 checks      passed, exit status 0
compact       SIGNOFF PASS, 30 checks      all passed but pin order, exit status 2
single-port   SIGNOFF PASS, 30 checks      all passed but pin order, exit status 2
============  ===========================  ==========================================

``check-pin-order`` and its self-test read the drop-in's pin-order file
from the part's own build folder, which only a sequential ``make signoff``
fills, so both failed there on a missing file. Given the clean drop-in
clone's file (``PIN_ORDER_REFERENCE``), both passed in each clone: 233,
66, 41 and 66 pins in the same order on the north, east, south and west
edges.

The own checks' FAIL lines in the logs are those of the self-tests, whose
planted faults must fail (the floorplan against the other layout's
target, the hand-off SDC with a misspelled port, the two-instance check
with a broken link).

CI (``.ci/run`` with an empty HOME) passed 43 of 43 steps at commit
8003daf; at ca8feb1 it had failed the CORDIC comparison and the reset
cases in Verilator on the two new variant files, fixed in the two commits
that followed.


Run 053: skew between the clock pins on the three layouts
=========================================================

The three layouts were built again from commit 33893de (release 1.7) in an
empty build folder, at 4 threads each, side by side. ``make check-base``
found each equal to its release fingerprint (11 sections match, 0 differ),
and ``signoff run`` on each configuration gave SIGNOFF PASS with 30
checks and the figures of run 051 (setup +0.424, +0.373 and +0.586 ns,
hold +0.124, +0.107 and +0.122 ns for the drop-in, compact and
single-port layouts).

``make report-domain-skew`` then timed the paths between the two clock
domains in the func mode on each layout's final DEF and the sign-off's
parasitics, one corner per session, with the committed SDC read after
the tree. Its session gives the same whole-block worst setup (slow) and
hold (fast) slack as sign-off on all three layouts. 273 endpoints (274 in
the derivative) are reached from ``clk`` to ``aclk`` and 316 from
``aclk`` to ``clk``. The worst slacks are given in this table, in ns.

===========  =======  =====================  =====================
Layout       Corner   clk to aclk            aclk to clk
                      setup / hold           setup / hold
===========  =======  =====================  =====================
drop-in      slow     +2.560 / +0.538        +1.466 / +0.413
drop-in      fast     +4.971 / +0.176        +4.509 / +0.150
compact      slow     +2.087 / +0.615        +0.965 / +0.404
compact      fast     +4.760 / +0.201        +4.298 / +0.160
single-port  slow     +2.904 / +0.662        +1.576 / +0.423
single-port  fast     +5.083 / +0.200        +4.520 / +0.154
===========  =======  =====================  =====================

The worst hold paths are ``u_pixel_input.frame_count[14]`` to
``u_register_file.rdata_q[14]`` (clk to aclk) and
``u_register_file.active_q`` to ``u_pixel_input.front_cfg`` (aclk to
clk). Hold binds the tolerated skew in both directions at both corners,
so the tolerance is the hold slack: ``aclk`` later by 0.176, 0.201 and
0.200 ns, ``clk`` later by 0.150, 0.160 and 0.154 ns at the fast corner.
With each figure applied as source latency on the later clock the worst
slack between the domains was 0.000 or +0.001 ns, and at 10 ps more
-0.010 ns, in all twelve cases. A copy of the script that took the setup
slack alone as the ``aclk`` tolerance was seen to fail that step on the
drop-in layout (-4.332 ns). The shift mode's SDC, timed the same way on
the drop-in layout at the fast corner, gives the same hold figures
(+0.176 and +0.150 ns).
