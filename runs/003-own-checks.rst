.. ===========================================================================
.. 003-own-checks.rst
.. Each own check seen to fail on a bad input
.. ===========================================================================

==============================================
Run 003: own checks against bad inputs
==============================================

Every check that the project writes itself was run once on an input with a
planted fault and seen to fail, besides passing on the real design. The
table lists the planted fault and the failure that each check gave. The
scratch copies were made under build/ and are not kept.

=========================  ===============================================  ===============================================
check                      planted fault                                    result
=========================  ===============================================  ===============================================
floorplan rules            placed DEF with xe_out[5] moved and SRAM S1      fails on exactly those two items
                           turned to R0 (make check-floorplan-selftest)
clock insertion and skew   placed DEF with ideal clocks (make               fails: clk sinks 5.0 to 34.5 ns
                           check-clock-selftest)
exchange structure         routed DEF with an AND gate, a lone inverter     fails on each of the three
                           and a NAND put between a pin and its flop
Liberty against layout     views written from a scratch tree whose          fails on 84 of 718 arcs at slow, 5 at fast
                           clock-to-output arcs are scalar
four-state reset           RTL copy with the reset of rvalid_q removed;     fails: arready and rvalid unknown (403 checks);
                           RTL copy with the reset of mark_busy_q removed   res_sol unknown (814 checks)
four-state reset, routed   RTL copy with the reset of rvalid_q removed;     fails on each: s_axi_rvalid unknown in 404
netlist (run 007)          routed copies with the reset inputs in the D     checks; s_axi_rvalid unknown in 404 checks;
                           cone of rvalid_q tied inactive, the same for     res_sol unknown in 1 check; xe_out[32]
                           res_sol, and the driver of xe_out[32] moved to   unknown in 840 of 840 checks
                           an undriven net (make reset-xcheck-selftest)
two-instance timing        SPEF copy with 2 pF at xe_out[12]; SPEF copy     fails on exactly the planted link, table
(run 007)                  with the clock pin of xe_in_q[10] behind         below (make check-abutted-selftest)
                           20 kohm and 0.1 pF; slow model with 8 ns added
                           to clk to xe_out[12]; fast model with clk to
                           xw_out[10] set to 10 ps
clock margin (run 007)     rebuild of commit 6d5a1f1, whose clk sinks end   fails: 0.059 ns above 2.20 and -0.085 ns
                           at 2.785 ns on the flow's parasitics             below 2.70
antenna figures of the     cell LEF copy without one gate area; DEF copy    fails on each with its own message
LEF (run 007)              with a pin's cell taken off its net; abstract
                           with one gate area changed (make
                           check-antenna-lef-selftest)
hand-off SDC (run 007)     functional file with the setup delay of          fails on pix_data[5] (100.5 ps apart); fails
                           pix_data[5] 0.1 ns later; one with res_sol       on res_sole not found and on res_sol's
                           misspelled (make check-handoff-sdc-selftest)     missing setup check
power by mode (run 007)    reset dump with its scope renamed; a missing     fails: 0.0% of the pins annotated; fails on
                           SPEF; an empty window                            the missing file and on the empty window
scan shift                 stitched netlist with chain 3 opened; netlist    fails: chain 3 does not flush; chain 5 length
                           with chain 5 one flop short                      754 against 755 stitched
equivalence                placed netlist with the A_N and B inputs of one  not equivalent, the gate is named as the
                           nand2b gate swapped; a 2 s proof budget          suspect; undecided, counted as a failure
=========================  ===============================================  ===============================================

The two-instance timing check judges each of the 33 bits of both links on
its own and names every failing link by instance, port and bit. Its
self-test writes the four faulty copies from the build's own SPEF and
views into a scratch folder and passes only when each run fails on the
planted link alone. This table gives the planted link's slack before and
after each fault on the build of run 007.

=================================  ================================  ======  =====  ===========  ==========
Link                               Planted fault                     Corner  Check  Before (ns)  After (ns)
=================================  ================================  ======  =====  ===========  ==========
west xe_out[12] to east xw_in[12]  netlists, 2 pF at xe_out[12]      slow    setup  4.860        -5.837
west xe_out[12] to east xw_in[12]  models, clk to xe_out[12] + 8 ns  slow    setup  4.901        -3.499
east xw_out[10] to west xe_in[10]  netlists, xe_in_q[10] clock late  fast    hold   0.492        -1.251
east xw_out[10] to west xe_in[10]  models, clk to xw_out[10] 10 ps   fast    hold   0.595        -0.798
=================================  ================================  ======  =====  ===========  ==========

The first failing lines of the netlist runs were these.

.. code-block:: text

    FAIL setup west_to_east[12]: link west/xe_out[12] to east/xw_in[12], slack -5.837 ns
    FAIL hold east_to_west[10]: link east/xw_out[10] to west/xe_in[10], slack -1.251 ns

The rows marked run 007 were run on that run's build, the others on the
builds of run 003.
