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
scan shift                 stitched netlist with chain 3 opened; netlist    fails: chain 3 does not flush; chain 5 length
                           with chain 5 one flop short                      754 against 755 stitched
equivalence                placed netlist with the A_N and B inputs of one  not equivalent, the gate is named as the
                           nand2b gate swapped; a 2 s proof budget          suspect; undecided, counted as a failure
=========================  ===============================================  ===============================================

The two-instance timing check has been seen to pass only. It fails with a
clear message while the block's views are missing, and it judges each link
slack against zero, but no link with a negative slack has been planted yet.
