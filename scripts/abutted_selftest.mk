# ==============================================================================
# abutted_selftest.mk : two-instance timing check against planted failing links
# ==============================================================================

ABUT_SELFTEST   ?= $(CHECKS)/abutted_selftest
SETUP_LINK_BIT  ?= 12
HOLD_LINK_BIT   ?= 10

.PHONY: check-abutted-selftest

# Each copy holds one failing link, and the check must fail on exactly that
# link: 2 pF more on xe_out at slow, a capture clock about 2 ns late on xe_in
# at fast, and in the views 8 ns more from clk to xe_out at slow and 10 ps from
# clk to xw_out at fast.
check-abutted-selftest:
	@mkdir -p $(ABUT_SELFTEST)
	$(PYTHON) scripts/abutted_faults.py --spef $(FINAL_SPEF) --view '$(VIEW)' --work $(ABUT_SELFTEST) \
	    --setup-bit $(SETUP_LINK_BIT) --hold-bit $(HOLD_LINK_BIT)
	status=0; \
	for planted in "netlist slow setup_slow setup west_to_east[$(SETUP_LINK_BIT)]" \
	               "netlist fast hold_fast hold east_to_west[$(HOLD_LINK_BIT)]" \
	               "liberty slow setup_slow setup west_to_east[$(SETUP_LINK_BIT)]" \
	               "liberty fast hold_fast hold east_to_west[$(HOLD_LINK_BIT)]"; do \
	    read -r source corner name kind link <<< "$$planted"; \
	    log=$(ABUT_SELFTEST)/$$name.$$source.log; \
	    mkdir -p $(ABUT_SELFTEST)/$$name.$$source; \
	    if ABUT_SOURCE=$$source CHECK_CORNER=$$corner CHECK_WORK=$(ABUT_SELFTEST)/$$name.$$source \
	        CHECK_NETLIST=$(FINAL_NETLIST) CHECK_SPEF=$(ABUT_SELFTEST)/$$name.spef \
	        ABUT_VIEW=$(ABUT_SELFTEST)/$$name.lib \
	        $(STA_RUN) scripts/abutted_timing.tcl > $$log 2>&1; then \
	        echo "FAIL check-abutted-selftest: $$source $$name passed"; status=1; continue; fi; \
	    grep -E '^FAIL' $$log || true; \
	    others=$$(grep -E '^FAIL (setup|hold) [a-z_]+\[' $$log | grep -c -v -F "FAIL $$kind $$link:" || true); \
	    if grep -q -F "FAIL $$kind $$link:" $$log && [ "$$others" -eq 0 ]; then \
	        echo "PASS check-abutted-selftest: $$source $$corner fails $$kind on $$link alone"; \
	    else \
	        echo "FAIL check-abutted-selftest: $$source $$corner did not fail $$kind on $$link alone, see $$log"; \
	        status=1; fi; \
	done; \
	exit $$status
