# ==============================================================================
# handoff.mk : hand-off constraints by mode and their check
# ==============================================================================

HANDOFF_MODES     := func shift
HANDOFF_DIR       ?= $(VIEWS)
HANDOFF_LOGS      ?= $(LOGS)
HANDOFF_WORK      ?= $(CHECKS)/handoff
HANDOFF_BROKEN     = $(HANDOFF_WORK)/broken
HANDOFF_SDC_FILES := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN_TOP).$(mode).sdc)

# Routed block as the check reads it, and the sign-off's own run of it
HANDOFF_NETLIST   ?= $(BUILD_DIR)/final.v
HANDOFF_SPEF_SLOW ?= $(BUILD_DIR)/final_slow.spef
HANDOFF_SPEF_FAST ?= $(BUILD_DIR)/final_fast.spef
SIGNOFF_DIR       ?= build/signoff/$(SIGNOFF_NAME)
SIGNOFF_SLOW      ?= slow_1p08V_125C
SIGNOFF_FAST      ?= fast_1p32V_m40C
SIGNOFF_SPEF_SLOW ?= $(SIGNOFF_DIR)/parasitics/$(SIGNOFF_SLOW).spef
SIGNOFF_SPEF_FAST ?= $(SIGNOFF_DIR)/parasitics/$(SIGNOFF_FAST).spef
SIGNOFF_LAYOUT    ?= $(SIGNOFF_DIR)/layout/final.def
SIGNOFF_DRIVER    ?= sg13g2_buf_4 X

HANDOFF_CHECK      = $(STA_RUN) scripts/handoff_sdc.tcl
HANDOFF_BLOCK      = $(HANDOFF_NETLIST) $(HANDOFF_SPEF_SLOW) $(HANDOFF_SPEF_FAST) scripts/handoff_sdc.tcl \
                     scripts/check_common.tcl

.PHONY: handoff-sdc check-handoff-sdc check-handoff-sdc-selftest

# ------------------------------------------------------------------------------
# Hand-off constraints
# ------------------------------------------------------------------------------

handoff-sdc: $(HANDOFF_SDC_FILES)

# Each mode is resolved in a session of its own, on the routed block with
# every corner loaded
$(HANDOFF_DIR)/$(DESIGN_TOP).%.sdc: constraints/$(DESIGN_TOP).%.sdc $(BUILD_DIR)/final.odb flow/handoff_sdc.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	MODE_SDC=$< HANDOFF_FILE=$@ $(OPENROAD_RUN) flow/handoff_sdc.tcl 2>&1 | tee $(HANDOFF_LOGS)/handoff_$*.log

# ------------------------------------------------------------------------------
# Check against the flow's own constraints
# ------------------------------------------------------------------------------

# The flow's file is timed without driving cells, as the views read it
$(HANDOFF_WORK)/%.flow.tsv: constraints/$(DESIGN_TOP).%.sdc $(HANDOFF_BLOCK)
	@mkdir -p $(@D)
	CHECK_ROLE=time CHECK_SDC=$< CHECK_DRIVERS=drop CHECK_RESULT=$@ \
	CHECK_NETLIST=$(HANDOFF_NETLIST) CHECK_SPEF_SLOW=$(HANDOFF_SPEF_SLOW) CHECK_SPEF_FAST=$(HANDOFF_SPEF_FAST) \
	$(HANDOFF_CHECK) > $(@:.tsv=.log) 2>&1 || { tail -5 $(@:.tsv=.log); exit 1; }

$(HANDOFF_WORK)/%.handoff.tsv: $(HANDOFF_DIR)/$(DESIGN_TOP).%.sdc $(HANDOFF_BLOCK)
	@mkdir -p $(@D)
	CHECK_ROLE=time CHECK_SDC=$< CHECK_RESULT=$@ \
	CHECK_NETLIST=$(HANDOFF_NETLIST) CHECK_SPEF_SLOW=$(HANDOFF_SPEF_SLOW) CHECK_SPEF_FAST=$(HANDOFF_SPEF_FAST) \
	$(HANDOFF_CHECK) > $(@:.tsv=.log) 2>&1 || { tail -5 $(@:.tsv=.log); exit 1; }

# The same generator on the sign-off's own layout and parasitics, whose
# port slacks must match the sign-off's report
$(HANDOFF_WORK)/signoff/$(DESIGN_TOP).%.sdc: constraints/$(DESIGN_TOP).%.sdc $(SIGNOFF_LAYOUT) $(SIGNOFF_SPEF_SLOW) \
                                              $(SIGNOFF_SPEF_FAST) flow/handoff_sdc.tcl
	@mkdir -p $(@D)
	MODE_SDC=$< HANDOFF_FILE=$@ HANDOFF_DESIGN=$(SIGNOFF_LAYOUT) \
	HANDOFF_SPEF_SLOW=$(SIGNOFF_SPEF_SLOW) HANDOFF_SPEF_FAST=$(SIGNOFF_SPEF_FAST) \
	$(OPENROAD_RUN) flow/handoff_sdc.tcl > $(@:.sdc=.log) 2>&1 || { tail -5 $(@:.sdc=.log); exit 1; }

$(HANDOFF_WORK)/%.signoff.tsv: $(HANDOFF_WORK)/signoff/$(DESIGN_TOP).%.sdc scripts/handoff_sdc.tcl scripts/check_common.tcl
	CHECK_ROLE=time CHECK_SDC=$< CHECK_RESULT=$@ CHECK_ENDPOINTS=1 CHECK_INPUT_DRIVER='$(SIGNOFF_DRIVER)' \
	CHECK_NETLIST=$(SIGNOFF_LAYOUT) CHECK_SPEF_SLOW=$(SIGNOFF_SPEF_SLOW) CHECK_SPEF_FAST=$(SIGNOFF_SPEF_FAST) \
	$(OPENROAD_RUN) scripts/handoff_sdc.tcl > $(@:.tsv=.log) 2>&1 || { tail -5 $(@:.tsv=.log); exit 1; }

# Results of the three runs, compared mode by mode
check-handoff-sdc: $(foreach mode,$(HANDOFF_MODES),$(foreach run,flow handoff signoff,$(HANDOFF_WORK)/$(mode).$(run).tsv) \
                       $(HANDOFF_WORK)/signoff/$(DESIGN_TOP).$(mode).sdc)
	status=0; \
	for mode in $(HANDOFF_MODES); do \
	    CHECK_ROLE=compare CHECK_MODE=$$mode CHECK_SDC=$(HANDOFF_DIR)/$(DESIGN_TOP).$$mode.sdc \
	    CHECK_HANDOFF_RESULT=$(HANDOFF_WORK)/$$mode.handoff.tsv CHECK_FLOW_RESULT=$(HANDOFF_WORK)/$$mode.flow.tsv \
	    CHECK_SIGNOFF_RESULT=$(HANDOFF_WORK)/$$mode.signoff.tsv CHECK_SIGNOFF_TIMING=$(SIGNOFF_DIR)/timing \
	    CHECK_SIGNOFF_SDC=$(HANDOFF_WORK)/signoff/$(DESIGN_TOP).$$mode.sdc \
	    CHECK_SIGNOFF_CORNERS="slow $(SIGNOFF_SLOW) fast $(SIGNOFF_FAST)" \
	    $(HANDOFF_CHECK) 2>&1 | tee $(HANDOFF_WORK)/$$mode.compare.log || status=1; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Self-test on two broken copies of the functional file
# ------------------------------------------------------------------------------

HANDOFF_FUNC   := $(HANDOFF_DIR)/$(DESIGN_TOP).func.sdc

# pix_data[5] gets its own setup budget, 0.1 ns later than the rest
$(HANDOFF_BROKEN)/late.sdc: $(HANDOFF_FUNC)
	@mkdir -p $(@D)
	awk '/^set_input_delay -clock clk -max .*pix_data/ { value = $$5 } { print } \
	     END { if (value == "") exit 1; \
	           printf "set_input_delay -clock clk -max %.4f [get_ports {pix_data[5]}]\n", value + 0.1 }' $< > $@

# res_sol is misspelled in its setup budget alone
$(HANDOFF_BROKEN)/misspelled.sdc: $(HANDOFF_FUNC)
	@mkdir -p $(@D)
	sed '/^set_output_delay -clock clk -max/,/^}\]/ s/ res_sol / res_sole /' $< > $@
	grep -q ' res_sole ' $@

$(HANDOFF_BROKEN)/%.tsv: $(HANDOFF_BROKEN)/%.sdc $(HANDOFF_BLOCK)
	CHECK_ROLE=time CHECK_SDC=$< CHECK_RESULT=$@ \
	CHECK_NETLIST=$(HANDOFF_NETLIST) CHECK_SPEF_SLOW=$(HANDOFF_SPEF_SLOW) CHECK_SPEF_FAST=$(HANDOFF_SPEF_FAST) \
	$(HANDOFF_CHECK) > $(@:.tsv=.log) 2>&1 || { tail -5 $(@:.tsv=.log); exit 1; }

check-handoff-sdc-selftest: $(HANDOFF_WORK)/func.flow.tsv $(foreach case,late misspelled,$(HANDOFF_BROKEN)/$(case).sdc $(HANDOFF_BROKEN)/$(case).tsv)
	status=0; \
	for case in late misspelled; do \
	    if CHECK_ROLE=compare CHECK_MODE=func CHECK_SDC=$(HANDOFF_BROKEN)/$$case.sdc \
	        CHECK_HANDOFF_RESULT=$(HANDOFF_BROKEN)/$$case.tsv CHECK_FLOW_RESULT=$(HANDOFF_WORK)/func.flow.tsv \
	        $(HANDOFF_CHECK) > $(HANDOFF_BROKEN)/$$case.compare.log 2>&1; then \
	        echo "FAIL check-handoff-sdc-selftest: the check passed the $$case copy"; status=1; continue; fi; \
	    grep '^FAIL' $(HANDOFF_BROKEN)/$$case.compare.log; \
	done; \
	if grep -q '^FAIL func pixel_in setup slow: .*(pix_data\[5\])' $(HANDOFF_BROKEN)/late.compare.log; then \
	    echo "PASS check-handoff-sdc-selftest: the late copy fails on pix_data[5]"; \
	else echo "FAIL check-handoff-sdc-selftest: the late copy did not fail on pix_data[5]"; status=1; fi; \
	if grep -q '^FAIL func hand-off names: .*res_sole' $(HANDOFF_BROKEN)/misspelled.compare.log && \
	   grep -q '^FAIL func hand-off constrained: .*res_sol has no setup check' $(HANDOFF_BROKEN)/misspelled.compare.log; then \
	    echo "PASS check-handoff-sdc-selftest: the misspelled copy fails on res_sole and on res_sol's missing setup check"; \
	else echo "FAIL check-handoff-sdc-selftest: the misspelled copy did not fail on res_sol"; status=1; fi; \
	exit $$status
