.. ===========================================================================
.. 005-signoff-pass.rst
.. Full sign-off on a clean rebuild, with the ECO stage
.. ===========================================================================

==========================================
Run 005: sign-off passes on a clean build
==========================================

A fresh checkout of commit fc75779 was built with ``make finish views`` from
synthesis to GDS and the hand-off views (eight minutes on four threads),
and the sign-off command then ran in full, in the func and shift modes at
the slow, typical and fast corners, in 16 minutes. The outline is the
frozen one, and the floorplan log shows that the netlist alone gives the
same width.

The changes since run 004 were the packed result pad (the RTL check), the
repair margin on global routes and the ECO stage (slew and load), and the
clock-tree trim that brings the SRAM pins into the window. The ECO stage
found no driver over a limit on the extracted wires of this build, so it
only re-routed the hold buffers that its repair added.

The verdict lines of the run are these.

.. code-block:: text

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  bench        13 of 13 items passed, 36 s
    PASS  placement    3 of 3 items passed, 54 s
    PASS  structure    7 of 7 items passed, 61 s
    PASS  grid         7 of 7 items passed, 113 s
    PASS  antenna      1 of 1 items passed, 119 s
    PASS  crossings    3 of 3 items passed, 146 s
    PASS  macros       7 of 7 items passed, 156 s
    PASS  coverage     5 of 5 items passed, 166 s
    PASS  equiv        6 of 6 items passed, 173 s
    PASS  parasitics   3 of 3 items passed, 195 s
    PASS  electrical   19 of 19 items passed, 195 s
    PASS  slack        30 of 30 items passed, 201 s
    PASS  corners      12 of 12 items passed, 202 s
    PASS  gatesim      18 of 18 items passed, 288 s
    PASS  mutants      2 of 2 items passed, 294 s
    PASS  power        4 of 4 items passed, 380 s
    PASS  exceptions   3 of 3 items passed, 404 s
    PASS  constrained  19 of 19 items passed, 407 s
    PASS  clocks       16 of 16 items passed, 408 s
    PASS  sdc          21 of 21 items passed, 409 s
    PASS  ir           2 of 2 items passed, 546 s
    PASS  rtl          7 of 7 items passed, 630 s
    PASS  routing      6 of 6 items passed, 674 s
    PASS  lvs          10 of 10 items passed, 857 s
    PASS  drc          3 of 3 items passed, 938 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ventoux_mac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The main figures before and after are given in this table. Run 004b is the
clean rebuild of commit f97cb95.

================================  ============  ============
figure                            004b          005
================================  ============  ============
setup slack, slow corner          +0.855 ns     +0.879 ns
hold slack, fast corner           +0.047 ns     +0.123 ns
clk insertion, slow corner        2.196 to      2.227 to
                                  2.642 ns      2.694 ns
clk skew, slow corner             0.446 ns      0.467 ns
SRAM clock pins, slow corner      lowest        2.227 to
                                  2.196 ns      2.257 ns
exchange flops spread, slow       n/a           53 ps
electrical misses                 2 slew        0
power (workload, typical)         65.9 mW       66.0 mW
static IR drop                    n/a           0.062% (0.75 mV)
================================  ============  ============

The project's own checks ran on the same build and all passed: floorplan
rules (29 items), clock insertion and skew at every corner, exchange
structure and offsets, two abutted instances from netlists with parasitics
and from the Liberty views (worst hold +0.362 ns and +0.452 ns at the fast
corner, worst setup +4.63 ns at the slow corner), the three Liberty views
within 3% of the routed block on all 718 arcs, the four-state reset
simulation on the RTL and the synthesized netlist, the scan shift through
all eight chains, and the equivalence proof of the final layout against
the RTL (28 s).

Two figures of the plan are not reached, though no target of the
requirements depends on them. The SRAM clock pins lead the flop mean by
0.29 to 0.32 ns against the planned 0.3 to 0.4 ns, and the 132 exchange
flops spread 53 ps at the slow corner against about 30 ps (23 ps at the
fast corner, where the link's hold is judged). The clk sinks end 6 ps
inside the 2.7 ns limit, so a change of the tree or the floorplan must be
checked against it.

Global routing of this run left 750 gcells over the adjusted capacity (the
share of tracks that the layer adjustments leave free) and none over the
real capacity, so detailed routing finished with no violations. The
congestion map (doc/images/congestion.png in the repository) shows the one
crowded place: the east mouth of the channel between S2 and S3, where the
write and read buses of four SRAMs meet the window logic, and the 10 um
strip between the SRAM column and the west core edge, which the clock tree
uses. This is the case of the design review's finding on the SRAM channels:
the 78.5 um channels route, with the mouth of the second channel as the
limit on any growth of the logic there.
