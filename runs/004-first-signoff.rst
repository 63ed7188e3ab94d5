.. ===========================================================================
.. 004-first-signoff.rst
.. First full sign-off runs on the routed block
.. ===========================================================================

=========================================
Run 004: first full sign-off runs
=========================================

The sign-off command ran in full twice on routed layouts of the full
design, in both modes and at the slow, typical and fast corners. The first
run (004a) took the routed database of the first back-end pass, built from
the RTL of commit 739f3c2. The second run (004b) took a clean rebuild from
a fresh checkout of commit f97cb95, from synthesis to GDS, which took
about eight minutes on four threads.

The results of the two runs are given in this table.

==============  ======================================  =====================================
check           004a                                    004b
==============  ======================================  =====================================
verdict         FAIL, 25 passed                         FAIL, 27 passed
setup slack     +0.732 ns                               +0.855 ns
hold slack      +0.058 ns                               +0.047 ns
rtl             error: Yosys left three unpacked        46 registers and res_class paired one
                arrays of the solver as memories        stage apart in the result pad
structure       26 unread AXI inputs, 17 constant       pass
                AXI outputs not listed
crossings       shift-mode reset entry matched nothing  pass
electrical      rebuffer2882/X 316.5 fF (limit 300)     rebuffer1336/A 2.578 ns and _28315_/Y
                                                        2.565 ns of slew (limit 2.507)
drc, lvs        pass (extra DRC rules too, 38 min)      pass (extra rules left out)
power, ir       65.2 mW, 0.077% drop                    65.9 mW
record          no row in the run record yet            no row in the run record yet
==============  ======================================  =====================================

Cause and fix of each miss:

* rtl. The solver's divider arrays were written from two gated clocks, which
  Yosys cannot map from a memory to flops, and the result pad began with a
  combinational entry, so its registers were numbered one stage apart from
  the netlist's. Both became packed arrays (commits before f97cb95 and
  fc75779). The testbench passed unchanged after each.
* structure. The AXI protection inputs, address bits 1 and 0, data bits 16
  to 30 and strobe 2 are never read, and the upper read-data bits and bit 0
  of each response are constant, because of the register map. They are
  listed with that reason.
* crossings. Sign-off searches only the functional mode, so the reset entry
  for the shift mode was removed.
* electrical. Repair on global routes now keeps 25% of the slew and load
  limits in hand, and an ECO stage repairs whatever the extracted wires
  still show over a limit. On the database of 004b it cleared the slew miss
  in 20 s with no router violations.

The project's own checks on 004b:

==============================  =====================================================
check                           result
==============================  =====================================================
clock insertion, slow corner    fail: four SRAM clock pins at 2.196 ns (window 2.2 to
                                2.7 ns); clk skew 0.446 ns, aclk 0.024 ns
exchange structure              fail, then pass: the check took the router's antenna
                                diodes on two inputs for logic; it now skips cells
                                with no output
two abutted instances           pass: hold +0.286 ns from netlists and +0.309 ns from
                                the views at the fast corner
Liberty against layout          fail, then pass: the views kept the block's 5% derates,
                                440 of 718 arcs were 0.15 ns off; without them all
                                718 arcs are within 3% at every corner
==============================  =====================================================

The clock-tree stage was retuned after this run so that the SRAM pins land
inside the window (run 005).
