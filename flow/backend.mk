# ==============================================================================
# backend.mk : clock tree, routing, finish and hand-off views
# ==============================================================================

include flow/backend.config.mk
include tools/backend.mk

KLAYOUT      ?= klayout
VIEWS        := $(BUILD_DIR)/views
REPORTS      := $(BUILD_DIR)/reports

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

BACKEND_SCRIPTS := flow/clocks.tcl flow/backend.config.mk tools/backend.mk $(PNR_SETTINGS_TCL) \
                   $(LAYOUT_SCRIPTS)

CTS_INPUTS      := flow/cts.tcl $(BACKEND_SCRIPTS)
ROUTE_INPUTS    := flow/route.tcl $(BACKEND_SCRIPTS)
FINISH_INPUTS   := flow/finish.tcl flow/merge_gds.py $(BACKEND_SCRIPTS)
VIEWS_INPUTS    := flow/views.tcl $(BACKEND_SCRIPTS)

CTS_SETTINGS    := CTS_BUFFERS CTS_CLUSTER_SIZE CTS_MAX_SKEW CTS_TOOL_OPTIONS CLOCK_INSERTION \
                   CLOCK_INSERTION_TOLERANCE ROOT_DELAY_CELLS SRAM_CLOCK_LEAD SRAM_BRANCH_RESERVE \
                   SRAM_CLOCK_DRIVER SRAM_CLOCK_BUFFER EXCHANGE_REGISTERS EXCHANGE_SKEW \
                   SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN PIXEL_CLOCK AXI_CLOCK SRAM_MASTER \
                   MIN_ROUTING_LAYER MAX_ROUTING_LAYER
ROUTE_SETTINGS  := GRT_LAYER_ADJUSTMENTS ANTENNA_DIODE ANTENNA_MARGIN FILL_CELLS \
                   SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER
FINISH_SETTINGS := RCX_RULES SPEF_CORNERS GDS_FILES KLAYOUT_TECH_FILE EXCHANGE_REGISTERS
VIEWS_SETTINGS  := VIEW_CORNERS SPEF_CORNERS

$(STAMPS)/cts: FORCE
	$(call stamp,$(CTS_INPUTS),$(CTS_SETTINGS) $(PLATFORM_SETTINGS))

$(STAMPS)/route: FORCE
	$(call stamp,$(ROUTE_INPUTS),$(ROUTE_SETTINGS) $(PLATFORM_SETTINGS))

$(STAMPS)/finish: FORCE
	$(call stamp,$(FINISH_INPUTS),$(FINISH_SETTINGS) $(PLATFORM_SETTINGS))

$(STAMPS)/views: FORCE
	$(call stamp,$(VIEWS_INPUTS),$(VIEWS_SETTINGS) $(PLATFORM_SETTINGS))

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

.PHONY: cts route finish views

cts: $(BUILD_DIR)/cts.odb $(BUILD_DIR)/cts.png
route: $(BUILD_DIR)/route.odb $(BUILD_DIR)/route.png
finish: $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.png
views: $(VIEWS)/$(DESIGN_TOP).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN_TOP)_$(corner).lib)

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/place.odb $(STAMPS)/cts
	@mkdir -p $(LOGS)
	$(PNR_RUN) flow/cts.tcl 2>&1 | tee $(LOGS)/cts.log

# Global routing also leaves its congestion map, drawn from the DEF of the
# tree by the picture tool's own global router with the same settings.
$(BUILD_DIR)/route.odb: $(BUILD_DIR)/cts.odb $(STAMPS)/route
	@mkdir -p $(LOGS)
	$(PNR_RUN) flow/route.tcl 2>&1 | tee $(LOGS)/route.log

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/route.odb $(STAMPS)/finish
	@mkdir -p $(LOGS)
	$(PNR_RUN) flow/finish.tcl 2>&1 | tee $(LOGS)/finish.log

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb flow/merge_gds.py
	$(KLAYOUT) -zz -r flow/merge_gds.py \
	    -rd tech=$(KLAYOUT_TECH_FILE) -rd map=$(PLATFORM_DIR)/sg13g2.map \
	    -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEF_FILES)" -rd gds="$(GDS_FILES)" \
	    -rd def=$(BUILD_DIR)/final.def -rd top=$(DESIGN_TOP) -rd out=$@ \
	    2>&1 | tee $(LOGS)/gds.log

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The models come from constraints without the driving cell of the inputs,
# since the neighbour's own cells drive them at the top.
$(VIEWS)/$(DESIGN_TOP).sdc: $(SDC_FILE)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# Each corner is written in a session of its own, with that corner alone loaded
$(VIEWS)/$(DESIGN_TOP)_%.lib: $(BUILD_DIR)/final.odb $(VIEWS)/$(DESIGN_TOP).sdc $(STAMPS)/views
	@mkdir -p $(LOGS)
	CORNERS=$* SDC_FILE=$(VIEWS)/$(DESIGN_TOP).sdc VIEW_FILE=$@ \
	$(PNR_RUN) flow/views.tcl 2>&1 | tee $(LOGS)/views_$*.log

$(VIEWS)/$(DESIGN_TOP).lef: $(BUILD_DIR)/final.odb $(STAMPS)/views
	@mkdir -p $(LOGS) $(@D)
	CORNERS=slow VIEW_FILE=$@ $(PNR_RUN) flow/views.tcl 2>&1 | tee $(LOGS)/views_lef.log
