# ==============================================================================
# power.mk : power of the routed block by operating mode
# ==============================================================================

POWER_WORK         ?= $(BUILD_DIR)/power
POWER_NETLIST      ?= $(BUILD_DIR)/final.v
POWER_CASES        ?= tests/cases
POWER_SPEF         ?= $(BUILD_DIR)/final_typical.spef
POWER_MODES        ?= workload blanking disabled disabled_pixels reset selftest
POWER_PERIOD_NS    ?= $(CLK_PERIOD_NS)
POWER_LINES        ?= 20
POWER_SEED         ?= 1
POWER_THREADS      ?= 4
POWER_STA          ?= sta

# Sign-off's figure of the whole workload run, for comparison with the
# workload window: make power-modes POWER_REFERENCE_MW=66.0
POWER_REFERENCE_MW ?=

# Targets by mode, in mW at the typical corner. The workload target is a
# goal of the sign-off configuration, on its own figure of the whole run,
# and reset has none.
POWER_TARGETS      ?= blanking=4.0 disabled=3.0 disabled_pixels=3.5 selftest=69.1

POWER_SESSION       = POWER_WORK=$(1) POWER_NETLIST=$(POWER_NETLIST) POWER_SPEF=$(POWER_SPEF) \
                      POWER_MODES="$(2)" POWER_THREADS=$(POWER_THREADS) POWER_REFERENCE_MW=$(POWER_REFERENCE_MW) \
                      POWER_TARGETS="$(POWER_TARGETS)" \
                      $(POWER_STA) -no_init -no_splash -exit -threads $(POWER_THREADS) scripts/power_modes.tcl

.PHONY: power-modes power-modes-selftest

# Activity windows of the routed netlist, then one timing session a mode at
# the typical corner with the routed parasitics
power-modes:
	tools/power_modes.sh --netlist $(POWER_NETLIST) --cases $(POWER_CASES) --work $(POWER_WORK) --seed $(POWER_SEED) \
	    --period $(POWER_PERIOD_NS) --lines $(POWER_LINES) $(POWER_MODES)
	$(call POWER_SESSION,$(POWER_WORK),$(POWER_MODES)) 2>&1 | tee $(POWER_WORK)/power_modes.log

# The reset window's VCD with the block under another scope annotates no pin,
# and the timing session must fail on it.
power-modes-selftest:
	@mkdir -p $(POWER_WORK)/selftest
	cp $(POWER_WORK)/reset.window $(POWER_WORK)/selftest/
	sed '0,/^\$$scope module dut \$$end/s//$$scope module core $$end/' $(POWER_WORK)/reset.vcd \
	    > $(POWER_WORK)/selftest/reset.vcd
	if $(call POWER_SESSION,$(POWER_WORK)/selftest,reset) > $(POWER_WORK)/selftest/power_modes.log 2>&1; then \
	    echo "FAIL power-modes-selftest: the session passed a VCD without the block"; exit 1; fi
	grep -E '^FAIL' $(POWER_WORK)/selftest/reset.power.log
	grep -q '^FAIL reset annotation' $(POWER_WORK)/selftest/reset.power.log
	@echo "PASS power-modes-selftest: the VCD without the block fails on annotation"

# ------------------------------------------------------------------------------
# Power by unit, register group and clock level
# ------------------------------------------------------------------------------

POWER_SPLIT_WORK   ?= $(BUILD_DIR)/power_split
POWER_SPLIT_MODES  ?= $(POWER_MODES)
POWER_SPLIT_TOP    ?= 25

.PHONY: power-split

# One timing session a mode on the windows in POWER_WORK, then the tables of
# every mode; make -j2 power-split runs two sessions at once.
power-split: $(foreach mode,$(POWER_SPLIT_MODES),$(POWER_SPLIT_WORK)/$(mode).instances)
	$(PYTHON) scripts/power_split.py --work $(POWER_SPLIT_WORK) --top $(POWER_SPLIT_TOP) $(POWER_SPLIT_MODES) \
	    | tee $(POWER_SPLIT_WORK)/power_split.log

$(POWER_SPLIT_WORK)/%.instances: FORCE
	@mkdir -p $(@D)
	status=0; \
	POWER_MODE=$* POWER_WORK=$(POWER_WORK) POWER_SPLIT_WORK=$(@D) POWER_NETLIST=$(POWER_NETLIST) \
	    POWER_SPEF=$(POWER_SPEF) $(POWER_STA) -no_init -no_splash -exit -threads $(POWER_THREADS) \
	    scripts/power_split.tcl > $(@D)/$*.split.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL) ' $(@D)/$*.split.log || true; \
	if [ $$status -ne 0 ]; then echo "FAIL power-split $*: timing session exited $$status, see $(@D)/$*.split.log"; \
	    exit 1; fi
