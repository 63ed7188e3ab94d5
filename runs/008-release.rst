.. ===========================================================================
.. 008-release.rst
.. Release 1.0: make signoff from a clean checkout, release sign-off
.. ===========================================================================

=================================================
Run 008: release 1.0 from a clean checkout
=================================================

A fresh checkout of the release commit b83656c, with an empty build
folder, ran ``make signoff``: synthesis, floorplan, scan, placement, clock
tree, routing, the ECO stage, finish and the hand-off views, then the
sign-off command in full, then every own check of the project. It ended
with exit status 0 in 42 minutes on four threads. As soon as
the views were written, ``signoff run signoff/ventoux_mac.toml --release``
ran beside it on the same build, with a folder of its own.

The release sign-off printed these verdict lines. It left out the kit's
extra DRC rules, as a release of over 10,000 cells does, and said so.

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  bench        13 of 13 items passed, 39 s
    PASS  placement    3 of 3 items passed, 57 s
    PASS  structure    7 of 7 items passed, 60 s
    PASS  grid         7 of 7 items passed, 119 s
    PASS  antenna      1 of 1 items passed, 145 s
    PASS  macros       7 of 7 items passed, 150 s
    PASS  crossings    3 of 3 items passed, 158 s
    PASS  coverage     5 of 5 items passed, 177 s
    PASS  equiv        6 of 6 items passed, 190 s
    PASS  parasitics   3 of 3 items passed, 260 s
    PASS  electrical   19 of 19 items passed, 260 s
    PASS  slack        30 of 30 items passed, 273 s
    PASS  corners      12 of 12 items passed, 274 s
    PASS  gatesim      18 of 18 items passed, 348 s
    PASS  mutants      2 of 2 items passed, 370 s
    PASS  exceptions   3 of 3 items passed, 424 s
    PASS  constrained  19 of 19 items passed, 425 s
    PASS  clocks       16 of 16 items passed, 425 s
    PASS  power        4 of 4 items passed, 430 s
    PASS  sdc          21 of 21 items passed, 432 s
    PASS  ir           2 of 2 items passed, 542 s
    PASS  rtl          7 of 7 items passed, 598 s
    PASS  routing      6 of 6 items passed, 698 s
    PASS  lvs          10 of 10 items passed, 776 s
    PASS  drc          3 of 3 items passed, 880 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS ventoux_mac: 30 passed; not applicable: frozen, rebuilt, levels, faults

The sign-off run inside ``make signoff`` gave the same verdict, and both
runs gave exactly the figures of run 007: setup slack +0.539 ns, hold slack
+0.129 ns, 66.4 mW, 25,124 synthesized cells, die 2,046,976 um2, IR drop
0.071% on VSS and 0.064% on VDD. The record check passed on all 15
figures, so the flow rebuilds the block of run 007 exactly from the
committed files.

The own checks all passed, with the figures of run 007: floorplan rules
(29 items); clock insertion and skew at the three corners on the flow's
parasitics and on the sign-off's, with clk from 2.302 to 2.622 ns on the
sign-off's at the slow corner (0.102 ns and 0.078 ns inside the window);
exchange structure and offsets; the two abutted instances from netlists
and from the models at the slow and fast corners; all 718 arcs of the three
Liberty models within 3%; the hand-off SDC of both modes against the
block's constraints and the sign-off's report (58 and 57 items); the
four-state reset simulation on the RTL, the synthesized and the routed
netlist; the scan shift through all eight chains; the equivalence proof of
the final layout against the RTL; and the self-tests of the reset, the
two-instance, the hand-off SDC and the LEF antenna checks, each of which
saw its planted faults fail as in run 003.

Nothing was left open: signoff/ has no pending items, and no own check
was skipped. The power by mode of the integration notes was not run again
here; it comes from run 007, whose routed netlist and parasitics this run
rebuilt unchanged.
