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
