.. ===========================================================================
.. 020-gate-tree.rst
.. Clock tree below the root gate built by script
.. ===========================================================================

==========================================
Run 020: clock tree below the root gate
==========================================

The root gate stays open in blanking, so the cells between it and its 31
gates switch in every cycle. The tree builder reached those gates through up
to six levels of buffers, and the late-gate trim added feed buffers. Run
020a is the flow of commit 8500471 at 150 MHz; its power split of blanking
put 0.912 mW below the root gate, in 12 buf_16 (0.525 mW), 11 buf_8
(0.198 mW) and 15 buf_4 (0.111 mW) and the 31 gates (0.079 mW). Their
number and sizes follow the placement, and runs 013c and 015 differed by
0.29 mW there on unchanged settings. One buffer of 020a drove nothing: the
feed of the capture gate had taken the only load of the builder's leaf.

Run 020b replaces those buffers after the builder with a tree built from the
gates' placement (``flow/gate_tree.tcl``, specification section 13): a
buf_8 trunk beside the root gate and a buf_8 for each of four groups of up
to eight gates. The fill, capture and CORDIC gates came late behind a group
buffer and hang on the trunk, and the 31 gates carry 42 delay cells behind
their outputs. Both runs use the same RTL and a byte-identical placement. Runs
020c and 020d repeat both flows on a second placement, made with
``PLACE_DENSITY=0.62``.


Trials
======

The first build named the new nets as their buffers. Sign-off then found
``5 of 34894 loaded nets have no or partial parasitics`` and its netlist
reader stopped with ``Cannot add cell `\gate_tree_group_0' because a
signal with the same name was already created``; the flow's own clock
check, reading the same SPEF, put the gated registers 0.28 ns early. The
nets are now ``gate_net_*``.

On the second placement the capture and fill gates came 0.17 and 0.10 ns
late behind their group buffer, and the capture registers reached 2.672 ns,
0.028 ns inside the window. Late gates now move onto the trunk. A trim that
took delay cells out of gates that read late on global routes left seven
gates 0.045 to 0.088 ns early on the extracted wires, where the trim only
swaps cells, so cells are no longer taken out. With buf_4 as the shortest
cell, gates late on the global routes of the route stage could not be
brought in, and that stage stopped at ``worst hold slack -0.035 ns`` on a
scan path into the capture registers; a buf_8 step and a last cell kept
wherever it brings the middle nearer mended it.

Sign-off then read the fast hold slack at 0.095 ns (a scan path between the
timer row and burst gates) and at 0.099 ns (the address pins of banks 2 and
3), under its 0.1 ns goal, on paths that the ECO had repaired to 0.115 ns.
The OpenROAD timer read the address path at 0.107 ns on the flow's SPEF and
0.099 ns on sign-off's. The ECO hold margin is now 0.125 ns.


Results
=======

The figures of the four runs are given in this table. Power is at the
typical corner and 150 MHz, sign-off's from ``--only timing,power``, the
clock figures are ``make check-clock`` at the slow corner on the flow's
SPEF, and the timing of runs 020c and 020d is the flow's own.

===========================================  ==========  ==========  ==========  ==========
Figure                                       020a        020b        020c        020d
===========================================  ==========  ==========  ==========  ==========
placement density                            0.60        0.60        0.62        0.62
tree below the root gate                     builder     script      builder     script
blanking (mW)                                3.947       3.341       3.951       3.386
below the root gate (mW)                     0.912       0.334       0.885       0.318
buffers below the root gate                  38          5           43          5
delay cells behind open gates (mW)           none        0.020       none        0.030
disabled, disabled with pixels (mW)          2.84, 3.14  2.79, 3.09  n/a         n/a
workload, sign-off (mW)                      66.10       65.27       n/a         n/a
clk sinks, slow (ns)                         2.298 to    2.291 to    2.310 to    2.303 to
                                             2.672       2.571       2.578       2.575
clk skew, slow (ns)                          0.374       0.280       0.268       0.272
margin in the window (ns)                    0.028       0.091       0.110       0.103
SRAM lead (ns)                               0.191       0.209       0.200       0.207
exchange registers' spread (ns)              0.010       0.012       0.015       0.012
setup slack, slow (ns)                       +0.535      +0.517      +0.085      +0.066
hold slack, fast (ns)                        +0.109      +0.125      +0.116      +0.126
clock-pin slew, typical (ps)                 71.8        71.6        n/a         n/a
===========================================  ==========  ==========  ==========  ==========

In run 020a the clock check failed on the margin (``FAIL clk insertion
margin: 0.098 ns above 2.20 and 0.028 ns below 2.70``), with the capture
registers latest; run 020b passes it with 0.091 and 0.129 ns. The column
and gap gates, the two open in blanking, carry four delay cells between
them, which is the 0.020 mW in the table. The worst setup paths of run
020b run from the window registers into the fill's column sums and from an
SRAM read into the capture registers, both at +0.517 ns; in run 020a the
SRAM read was the worst, at +0.535 ns.

Not run: the other sign-off groups and ``make signoff``, the hand-off views
and the Liberty check, sign-off on runs 020c and 020d, and the 137 MHz
configuration.
