.. ===========================================================================
.. 017-release-1.3.1.rst
.. Release 1.3.1: STATUS.STAGED_LOCKED and METAL 1 as a metal-only ECO
.. ===========================================================================

==========================================
Runs 017 and 018: release 1.3.1
==========================================

Release 1.3.1 adds STATUS bit 5, STAGED_LOCKED, and reads REVISION.METAL
= 1. It is made as a metal-only ECO on the routed database of release 1.3,
which make rebuilds from the committed base and checks against
``eco/base.fingerprint`` before the change starts. The RTL, model and case
changes are the patch ``eco/release-1.3.1.patch``, which make applies to a
copy of the sources in ``build/ventoux_mac_eco/source``; the base's RTL and
scripts are those of release 1.3. Run 017 is the ECO build at commit
1948097 on the base of run 015, and run 018 is ``make signoff``
from a clean checkout of the release commit (section "Run 018").


The change
==========

``eco/release-1.3.1.tcl`` reads the base's final database, checks the
driver of each base net that it reads against the release 1.3 netlist,
and then connects spare cells (specification section 8.5). The new
register is ``spare_aclk_0``, already a balanced sink of the ``aclk`` tree
and a flop of scan chain 7; only its D input moves, from its tie cell to
the new logic. Its logic and the read of bit 5 take twelve gates of the
two spare groups nearest the cells that the change joins, ``spare_g48``
and ``spare_g49``. The base's lane-0 strobe net ``_18014_`` already drove
8 loads, the library's fanout limit, so the spare buffer ``spare_g49_buf_0``
takes one of its base loads (``_38070_``) and the new gate, which keeps
both nets within the limit; the AXI-domain reset is taken from a copy in
its buffer tree with room for one more load. METAL bit 0 moves input B of
``u_register_file.u_revision_0.u_read`` from ``u_low`` to ``u_high``. The
script then drops the wires of the 34 nets whose pins changed, routes
them again, and stops on an antenna, a setup miss or hold below 0.1 ns.

The script's report, ``eco_metal.changes.rpt``::

    spare cells: spare_g48_a21oi spare_g48_inv_0 spare_g48_nand2_0 spare_g48_nor2_0 spare_g48_nor2_1
                 spare_g49_a21oi spare_g49_buf_0 spare_g49_inv_0 spare_g49_inv_1 spare_g49_nand2_0
                 spare_g49_nand2_1 spare_g49_nor2_0 spare_g49_o21ai

A first trial took the two groups nearest ``spare_aclk_0`` (``spare_g49``
and ``spare_g42``), 180 um apart; the groups are now chosen nearest the
mean place of the cells that the change joins, which put both in one row
of the grid. That trial also found the fanout limit of 8 broken on two
base nets (``_35382_/X`` and ``_38008_/X``, 9 loads each), which led to the
buffer and the reset copy above.

.. figure:: ../doc/images/eco.png
   :width: 70%

   The nets of the change by layer (Metal1 blue, Metal2 red, Metal3 green,
   Metal4 yellow, Metal5 violet), the spare cells used (white), the other
   spare cells (dark red) and the base cells that the changed nets join
   (light blue), run 017.


Paths before and after
======================

Read data bit 5 gains the STATUS read, and the new register takes its
inputs from the write decoder and the pins. The worst paths through them
are given in this table, on the flow's extraction of each build.

==============================  ==================  ==================
Endpoint                        1.3 (run 015)       1.3.1 (run 017)
==============================  ==================  ==================
``rdata_q[5]``, setup, slow     +4.064 ns           +3.388 ns
``rdata_q[5]``, hold, fast      +0.27 ns            +0.39 ns
``spare_aclk_0``, setup, slow   tied, not timed     +3.73 ns
``spare_aclk_0``, hold, fast    tied, not timed     +0.386 ns
==============================  ==================  ==================

The setup path of ``rdata_q[5]`` after the change, from
``s_axi_araddr[5]``, ends in the two spare gates::

    0.400   12.555 ^ _37768_/Y (sg13g2_o21ai_1)
    0.167   12.722 v spare_g48_nor2_1/Y (sg13g2_nor2_1)
    0.231   12.953 ^ spare_g48_inv_0/Y (sg13g2_inv_1)
    0.006   12.959 ^ u_register_file.rdata_q[5]$_SDFFE_PP0P_/D (sg13g2_sdfrbpq_1)

and the hold path of the new register, from ``s_axi_wdata[5]``::

    0.088    1.080 v input138/X (sg13g2_buf_1)
    0.071    1.151 ^ spare_g49_a21oi/Y (sg13g2_a21oi_1)
    0.095    1.246 v spare_g49_o21ai/Y (sg13g2_o21ai_1)
    0.146    1.392 ^ spare_g48_a21oi/Y (sg13g2_a21oi_1)
    0.004    1.397 ^ spare_aclk_0/D (sg13g2_sdfrbpq_1)
             0.386   slack (MET)


Frozen base
===========

The ECO's sign-off configuration, ``signoff/ventoux_mac_eco.toml``,
includes the same locked limits and the shared settings of the base, and
freezes ports, pins, pin order, outline, placement and base layers against
the base's final DEF, with TopMetal1 and its vias as frozen layers. No
exception is listed. Its figures::

    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 40

The router routed 6 nets beside the 34 whose pins changed. A first run
listed Metal1 to Metal5 and Via1 to Via4 as frozen layers, which the
configuration meant as the layers allowed to change, and failed on them;
``layers`` names the layers that may not change.

The masks that change, from ``make eco-masks`` (every layer of the two
GDS files, metal and vias included)::

    Metal1.drawing:8/0           metal         2129913         2129938  changed
    Metal2.drawing:10/0          metal         1388643         1388714  changed
    Metal3.drawing:30/0          metal          560209          560387  changed
    Metal4.drawing:50/0          metal           71214           71334  changed
    Metal5.drawing:67/0          metal           36283           36321  changed
    Via1.drawing:19/0            metal          930995          931009  changed
    Via2.drawing:29/0            metal          557755          557803  changed
    Via3.drawing:49/0            metal          296880          296933  changed
    Via4.drawing:66/0            metal          187830          187854  changed
    9 of 34 layers changed

Every base layer, TopMetal1 and TopVia1 are the same.


Sign-off
========

``signoff run signoff/ventoux_mac_eco.toml --record`` wrote the ECO's
figures into ``runs/signoff.csv`` under the name ``ventoux_mac-eco``, and
``signoff run signoff/ventoux_mac_eco.toml --release`` then gave
``SIGNOFF PASS`` with exit status 0::

    PASS  frozen       8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed, 594 s
    PASS  lvs          10 of 10 items passed, 819 s
    PASS  drc          3 of 3 items passed, 896 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS ventoux_mac-eco: 31 passed; not applicable: rebuilt, levels, faults

Its bench, coverage, mutants and gate simulations ran the patched RTL and
cases of ``build/ventoux_mac_eco/source``, and its equivalence and RTL
checks proved the routed netlist against the patched RTL's synthesis and
the patched RTL. The base's release run (run 015) is unchanged.


Figures
=======

The figures of the ECO's build against the base's are given in this
table. The own checks ran on ``build/ventoux_mac_eco`` with the ECO's
RTL, cases and sign-off parasitics (``make eco-checks``).

=====================================  ======================  ======================
Figure                                 1.3 (run 015)           1.3.1 (run 017)
=====================================  ======================  ======================
setup slack, slow                      +0.580 ns               +0.580 ns
hold slack, fast                       +0.116 ns               +0.116 ns
clk insertion, sign-off parasitics     2.284 to 2.613 ns       2.284 to 2.613 ns
aclk insertion                         2.446 to 2.483 ns       2.447 to 2.484 ns
clk skew / aclk skew                   0.329 / 0.037 ns        0.329 / 0.037 ns
link hold at fast, netlists / models   +0.485 / +0.566 ns      +0.485 / +0.566 ns
workload power, sign-off               61.42 mW                61.42 mW
blanking / disabled / with pixels      3.46 / 2.53 / 2.80 mW   3.46 / 2.53 / 2.81 mW
worst input transition                 0.566 ns                0.566 ns
IR drop, worst rail                    0.081%                  0.081%
Liberty arcs within 3%                 2,152 of 2,154          2,154 of 2,154
wire length                            1.7072 m                1.7100 m
vias                                   245,424                 245,563
coverage, lines / branches             99.68% / 97.26%         99.68% / 97.27%
mutants, all / control                 26 of 30 / 17 of 20     26 of 30 / 17 of 20
=====================================  ======================  ======================

Release 1.3's two Liberty arcs pass in release 1.3.1. The worst setup
path of ``s_axi_awaddr[11]`` now runs through the staged-write decode into
the new register and that of ``s_axi_araddr[5]`` through the STATUS read
decode into ``rdata_q[5]``, both through spare gates, so their arcs moved
to 0.439 ns (slow) and 0.215 ns (fast), where the model writer's error of
1 to 2 ps lies within 3%. The four-state reset check passed on the
patched RTL, its synthesis and the routed netlist, the scan shift passed
through all eight chains (chain 7 of 571 flops with ``spare_aclk_0``), and
the equivalence proof of the routed netlist against the patched RTL
passed in 28 s.


Run 018
=======

``make signoff`` from a clean clone of tag ``v1.3.1`` (commit 20d1b7e),
with an empty build folder, ran from 16:10 to 17:24 UTC (74 minutes). It
rebuilt the base of run 015 (final DEF byte-identical, fingerprint
matched) and the ECO of run 017 (final DEF, pin-order file and Liberty
models byte-identical), and the sign-off command gave::

    SIGNOFF PASS ventoux_mac: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS ventoux_mac-eco: 30 passed; not applicable: lock, rebuilt, levels, faults

(the lock check had nothing to compare, since no locked files stood
beside that clone). Every own check of the ECO's build passed, the Liberty
check at 718 of 718 arcs at each corner among them, and every own check
of the base passed but its Liberty check, on release 1.3's two arcs, so
``make signoff`` ended with exit status 2. The ECO's hand-off SDC check,
run again on run 017 with the ECO's own sign-off layout, passed 58 of 58
items in each mode.


Not run or not checked
======================

- The kit's extra DRC rules, as in every release over 10,000 cells.
- The ECO's own antenna repair was not needed: ``check_antennas`` found no
  violation after routing, and no spare diode was used.
- No hold or transition repair was needed; the stage would have stopped
  below 0.1 ns of hold.
