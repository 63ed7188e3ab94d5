.. ===========================================================================
.. 006-make-signoff.rst
.. make signoff from a clean checkout
.. ===========================================================================

=============================================
Run 006: make signoff from a clean checkout
=============================================

A fresh checkout of commit f2c9346, with an empty build folder, ran
``make signoff``: synthesis, floorplan, scan, placement, clock tree,
routing, the ECO stage, finish and the hand-off views, then the sign-off
command in full, then the project's own checks. It ended with exit status 0
in 25 minutes on four threads.

The sign-off verdict was ``SIGNOFF PASS ventoux_mac: 30 passed; not
applicable: frozen, rebuilt, levels, faults``. The record check passed on
all 15 figures, and every figure equalled that of run 005 (setup +0.879 ns,
hold +0.123 ns, 66.0 mW, 25,124 synthesized cells), so the flow rebuilds
the signed-off layout exactly from the committed files.

The own checks all passed: floorplan rules (29 items), clock insertion and
skew at the three corners, exchange structure and offsets, the two abutted
instances from netlists and from the views at the slow and fast corners,
the Liberty views within 3% at each corner, the four-state reset simulation
on the RTL and the synthesized netlist, the scan shift through all eight
chains, and the equivalence of the final layout with the RTL.
