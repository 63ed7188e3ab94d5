# ==============================================================================
# antenna.mk : antenna figures of the hand-off LEF
# ==============================================================================

ANTENNA_SCRIPT   := flow/antenna_lef.py
ANTENNA_LEFS      = $(TECH_LEF) $(SC_LEF) $(MACRO_LEF_FILES)
ANTENNA_UNREAD   := signoff/$(DESIGN).common.toml
ANTENNA_RUN       = python3 $(ANTENNA_SCRIPT) --lef $(ANTENNA_LEFS) --unread $(ANTENNA_UNREAD)
ABSTRACT_LEF     := $(BUILD_DIR)/abstract.lef

.PHONY: check-antenna-lef-selftest

# ------------------------------------------------------------------------------
# Hand-off LEF
# ------------------------------------------------------------------------------

$(ABSTRACT_LEF): $(BUILD_DIR)/final.odb $(STAMPS)/views
	@mkdir -p $(LOGS)
	CORNERS=slow VIEW_FILE=$@ $(PNR_RUN) flow/views.tcl 2>&1 | tee $(LOGS)/views_lef.log

# Figures that the abstract writer gives are checked against the routed
# wires and the cells' own LEF, and pins that it leaves bare get them.
$(VIEWS)/$(DESIGN_TOP).lef: $(ABSTRACT_LEF) $(ANTENNA_SCRIPT) $(ANTENNA_UNREAD)
	@mkdir -p $(@D) $(REPORTS)
	$(ANTENNA_RUN) --def $(BUILD_DIR)/final.def --abstract $< \
	    --report $(REPORTS)/antenna_lef.rpt --out $@ 2>&1 | tee $(LOGS)/antenna_lef.log

# ------------------------------------------------------------------------------
# Self-test on broken inputs
# ------------------------------------------------------------------------------

ANTENNA_DEF      ?= $(BUILD_DIR)/final.def
ANTENNA_ABSTRACT ?= $(ABSTRACT_LEF)
ANTENNA_CHECKS   ?= $(BUILD_DIR)/checks/antenna
ANTENNA_PIN      ?= pix_data[0]
ANTENNA_CELL     ?= sg13g2_buf_1

# $(1) case, $(2) arguments, $(3) text the failure must give
define antenna_must_fail
	if $(ANTENNA_RUN) $(2) --out $(ANTENNA_CHECKS)/$(1).out.lef --report $(ANTENNA_CHECKS)/$(1).rpt \
	    > $(ANTENNA_CHECKS)/$(1).log 2>&1; then \
	    echo "FAIL check-antenna-lef-selftest: $(1) passed"; exit 1; fi
	cat $(ANTENNA_CHECKS)/$(1).log
	grep -qF '$(3)' $(ANTENNA_CHECKS)/$(1).log || \
	    { echo "FAIL check-antenna-lef-selftest: $(1) failed without '$(3)'"; exit 1; }
endef

# The intact inputs must pass. Then the gate area of one cell pin is taken
# out of a copy of the cell LEF, the one cell of a pin's net out of a copy
# of the DEF, and one stated gate area is changed in a copy of the LEF.
check-antenna-lef-selftest:
	@mkdir -p $(ANTENNA_CHECKS)
	$(ANTENNA_RUN) --def $(ANTENNA_DEF) --abstract $(ANTENNA_ABSTRACT) \
	    --out $(ANTENNA_CHECKS)/intact.lef --report $(ANTENNA_CHECKS)/intact.rpt

	awk '/^MACRO /{macro=$$2} /^  PIN /{pin=$$2} \
	    !(macro == "$(ANTENNA_CELL)" && pin == "A" && /ANTENNAGATEAREA/)' $(SC_LEF) \
	    > $(ANTENNA_CHECKS)/cells_without_gate_area.lef
# The second --lef replaces the whole list of the first
	$(call antenna_must_fail,no_gate_area,\
	    --lef $(TECH_LEF) $(ANTENNA_CHECKS)/cells_without_gate_area.lef $(MACRO_LEF_FILES) \
	    --def $(ANTENNA_DEF) --abstract $(ANTENNA_ABSTRACT),$(ANTENNA_CELL)/A)

	pin='$(subst [,\[,$(subst ],\],$(ANTENNA_PIN)))'; \
	sed "s/^\(    - $$pin ( PIN $$pin )\) ( [^)]* ) /\1 /" $(ANTENNA_DEF) > $(ANTENNA_CHECKS)/pin_without_cell.def
	$(call antenna_must_fail,no_cell,\
	    --def $(ANTENNA_CHECKS)/pin_without_cell.def --abstract $(ANTENNA_ABSTRACT),reaches no cell)

	sed '0,/ANTENNAGATEAREA [0-9.]*/s//ANTENNAGATEAREA 9.999999/' $(ANTENNA_CHECKS)/intact.lef \
	    > $(ANTENNA_CHECKS)/abstract_with_wrong_gate_area.lef
	$(call antenna_must_fail,wrong_gate_area,\
	    --def $(ANTENNA_DEF) --abstract $(ANTENNA_CHECKS)/abstract_with_wrong_gate_area.lef,9.999999 in the abstract)

	@echo "PASS check-antenna-lef-selftest: the intact inputs pass and each broken copy fails"
