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

BACKEND_SCRIPTS := flow/clocks.tcl flow/exchange.tcl flow/gate_tree.tcl $(PNR_SETTINGS_TCL) $(LAYOUT_SCRIPTS)

CTS_INPUTS      := flow/cts.tcl $(BACKEND_SCRIPTS)
ROUTE_INPUTS    := flow/route.tcl $(BACKEND_SCRIPTS)
ECO_INPUTS      := flow/eco.tcl scripts/data_slew.tcl scripts/check_common.tcl $(BACKEND_SCRIPTS)
FINISH_INPUTS   := flow/finish.tcl $(BACKEND_SCRIPTS)
VIEWS_INPUTS    := flow/views.tcl $(PNR_VIEW_SETTINGS_TCL) $(BACKEND_SCRIPTS)

CLOCK_SETTINGS  := CTS_BUFFERS CLOCK_INSERTION CLOCK_INSERTION_TOLERANCE CLOCK_SPREAD ROOT_DELAY_CELLS CLOCK_TRIM_BUFFERS \
                   GATE_DELAY_CELLS GATE_TREE_TRUNKS GATE_LATE_REPAIR \
                   SRAM_CLOCK_LEAD EXCHANGE_REGISTERS EXCHANGE_SKEW PIXEL_CLOCK AXI_CLOCK \
                   GRT_LAYER_ADJUSTMENTS SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN \
                   MIN_ROUTING_LAYER MAX_ROUTING_LAYER
CTS_SETTINGS    := $(CLOCK_SETTINGS) HOLD_REPAIR_OPTIONS CTS_CLUSTER_SIZE CTS_MAX_SKEW CTS_TOOL_OPTIONS ROOT_BUFFER \
                   SRAM_BRANCH_RESERVE SRAM_CHAIN_RANGE EXCHANGE_TREE_STEP EXCHANGE_LEAF_ROWS \
                   EXCHANGE_LEAF_BUFFER EXCHANGE_MID_BUFFER EXCHANGE_TRUNK_BUFFER \
                   EXCHANGE_TRUNK_LAYERS EXCHANGE_MATCH_TOLERANCE SRAM_CLOCK_DRIVER SRAM_CLOCK_BUFFER \
                   SRAM_CHANNEL MACRO_PLACE_HALO GATE_TREE_TRUNK_BUFFER GATE_TREE_GROUP_BUFFER
ROUTE_SETTINGS  := $(CLOCK_SETTINGS) HOLD_REPAIR_OPTIONS EXCHANGE_TRUNK_LAYERS EXCHANGE_MATCH_TOLERANCE DESIGN_REPAIR_MARGIN GRT_SETUP_LIMIT GRT_HOLD_LIMIT \
                   ANTENNA_DIODE ANTENNA_MARGIN EXCHANGE_INPUTS FILL_CELLS
ECO_SETTINGS    := $(CLOCK_SETTINGS) SRAM_ROUND_BUFFER SRAM_ROUND_SLEW MACRO_PLACE_HALO EXCHANGE_TRUNK_LAYERS EXCHANGE_MATCH_TOLERANCE CLOCK_INSERTION_ROUTED RCX_RULES \
                   SPEF_CORNERS ECO_REPAIR_MARGIN ECO_SLEW_ROUNDS ECO_SHIFT_CELLS SLEW_BUFFER SLEW_TIMER ECO_SETUP_MARGIN ECO_HOLD_MARGIN HOLD_REPAIR_OPTIONS FILL_CELLS
FINISH_SETTINGS := RCX_RULES SPEF_CORNERS FILL_CELLS EXCHANGE_REGISTERS
VIEWS_SETTINGS  := VIEW_CORNERS SPEF_CORNERS

$(STAMPS)/cts: FORCE
	$(call stamp,$(CTS_INPUTS),$(CTS_SETTINGS) $(LAYOUT_SETTINGS) $(PLATFORM_SETTINGS))

$(STAMPS)/route: FORCE
	$(call stamp,$(ROUTE_INPUTS),$(ROUTE_SETTINGS) $(LAYOUT_SETTINGS) $(PLATFORM_SETTINGS))

$(STAMPS)/eco: FORCE
	$(call stamp,$(ECO_INPUTS),$(ECO_SETTINGS) $(LAYOUT_SETTINGS) $(PLATFORM_SETTINGS))

$(STAMPS)/finish: FORCE
	$(call stamp,$(FINISH_INPUTS),$(FINISH_SETTINGS) $(LAYOUT_SETTINGS) $(PLATFORM_SETTINGS))

$(STAMPS)/views: FORCE
	$(call stamp,$(VIEWS_INPUTS),$(VIEWS_SETTINGS) $(LAYOUT_SETTINGS) $(PLATFORM_SETTINGS))

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

.PHONY: cts route eco finish views

cts: $(BUILD_DIR)/cts.odb $(BUILD_DIR)/cts.png
route: $(BUILD_DIR)/route.odb $(BUILD_DIR)/route.png $(BUILD_DIR)/route.congestion.png
eco: $(BUILD_DIR)/eco.odb
finish: $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.png
views: $(foreach suffix,.lef .v .gds .pins .func.sdc .shift.sdc \
           $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef), $(VIEWS)/$(DESIGN_TOP)$(suffix))

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/place.odb $(STAMPS)/cts
	@mkdir -p $(LOGS)
	$(PNR_RUN) flow/cts.tcl 2>&1 | tee $(LOGS)/cts.log

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/cts.odb $(STAMPS)/route
	@mkdir -p $(LOGS)
	$(PNR_RUN) flow/route.tcl 2>&1 | tee $(LOGS)/route.log

# Gcells over capacity at the last global route, over the outline and SRAMs
$(BUILD_DIR)/route.congestion.png: $(BUILD_DIR)/route.odb flow/congestion_map.py
	$(KLAYOUT) -zz -r flow/congestion_map.py -rd def_file=$(BUILD_DIR)/route.def \
	    -rd lef_files="$(MACRO_LEF_FILES)" -rd report=$(REPORTS)/route.congestion.rpt \
	    -rd out=$@ 2>&1 | tee $(LOGS)/congestion_map.log

# The last slew and load misses, found on the extracted wires, are repaired
# on the routed database
$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/route.odb $(STAMPS)/eco
	@mkdir -p $(LOGS)
	$(PNR_RUN) flow/eco.tcl 2>&1 | tee $(LOGS)/eco.log

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/eco.odb $(STAMPS)/finish
	@mkdir -p $(LOGS)
	$(PNR_RUN) flow/finish.tcl 2>&1 | tee $(LOGS)/finish.log

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb flow/merge_gds.py
	$(KLAYOUT) -zz -r flow/merge_gds.py \
	    -rd tech=$(KLAYOUT_TECH_FILE) -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	    -rd lef_files="$(abspath $(TECH_LEF) $(SC_LEF) $(MACRO_LEF_FILES))" \
	    -rd gds_files="$(GDS_FILES)" -rd def_file=$(BUILD_DIR)/final.def \
	    -rd top=$(DESIGN_TOP) -rd out=$@ 2>&1 | tee $(LOGS)/gds.log

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The models come from constraints without the driving cell of the inputs,
# since the neighbour's own cells drive them at the top. The chip gets the
# self-contained constraints of each mode instead (scripts/handoff.mk).
$(BUILD_DIR)/views_func.sdc: $(SDC_FILE)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# Each corner's model is written in a session of its own, with that corner
# alone loaded
$(VIEWS)/$(DESIGN_TOP)_%.lib: $(BUILD_DIR)/final.odb $(BUILD_DIR)/views_func.sdc $(STAMPS)/views
	@mkdir -p $(LOGS)
	CORNERS=$* SDC_FILE=$(BUILD_DIR)/views_func.sdc VIEW_FILE=$@ \
	$(PNR_RUN) flow/views.tcl 2>&1 | tee $(LOGS)/views_$*.log

# Abstract and its antenna figures
include flow/antenna.mk

$(VIEWS)/$(DESIGN_TOP)_%.spef: $(BUILD_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(BUILD_DIR)/final_$*.spef $@

$(VIEWS)/$(DESIGN_TOP).v: $(BUILD_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(BUILD_DIR)/final.v $@

# Every signal pin by edge, offset and layer, for the neighbours' floorplans
$(VIEWS)/$(DESIGN_TOP).pins: $(BUILD_DIR)/final.odb scripts/pin_order.py
	@mkdir -p $(@D)
	python3 scripts/pin_order.py --def $(BUILD_DIR)/final.def --out $@

$(VIEWS)/$(DESIGN_TOP).gds: $(BUILD_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@
