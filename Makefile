# ==============================================================================
# Makefile : synthesis, layout and hand-off views of ventoux_mac
# ==============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN       := ventoux_mac
NUM_THREADS  ?= 4
FLOW_HOME    ?= /opt/orfs/flow
PDK_ROOT     ?= /opt/pdk
OPENROAD     ?= openroad

export NUM_THREADS FLOW_HOME PDK_ROOT

# Three layouts of the one cell. The drop-in layout of the specification's
# outline (section 12) and the compact layout (section 12.7) share the
# two-port netlist; the single-port derivative (section 12.8) synthesizes
# its own netlist from its own design file. Each layout has a build folder
# and sign-off configuration of its own: make LAYOUT=compact ...
LAYOUT       ?= dropin
LAYOUTS      := dropin compact sp
ifeq ($(filter $(LAYOUT),$(LAYOUTS)),)
$(error LAYOUT is $(LAYOUT); it must be one of: $(LAYOUTS))
endif
LAYOUT_NAME_dropin   := $(DESIGN)
LAYOUT_NAME_compact  := $(DESIGN)-compact
LAYOUT_NAME_sp       := $(DESIGN)-sp
CONFIG_NAME_dropin   := $(DESIGN)
CONFIG_NAME_compact  := $(DESIGN)_compact
CONFIG_NAME_sp       := $(DESIGN)_sp
DESIGN_FILE_dropin   := design.json
DESIGN_FILE_compact  := design.json
DESIGN_FILE_sp       := design_sp.json
SYNTH_NAME_dropin    := $(DESIGN)
SYNTH_NAME_compact   := $(DESIGN)
SYNTH_NAME_sp        := $(DESIGN)_sp
export LAYOUT
export DESIGN_FILE   := $(DESIGN_FILE_$(LAYOUT))
export SYNTH_DIR     := build/$(SYNTH_NAME_$(LAYOUT))
export BUILD_DIR     := build/$(LAYOUT_NAME_$(LAYOUT))
SIGNOFF_CONFIG       := signoff/$(CONFIG_NAME_$(LAYOUT)).toml
BASE_FINGERPRINT_dropin  := eco/base.fingerprint
BASE_FINGERPRINT_compact := eco/compact.fingerprint
BASE_FINGERPRINT_sp      := eco/sp.fingerprint
SIGNOFF_NAME         := $(LAYOUT_NAME_$(LAYOUT))

include flow/config.mk
include tools/tools.mk

RTL_FILES    := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_FILE))
LOGS         := $(BUILD_DIR)/logs
STAMPS       := $(BUILD_DIR)/stamps

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp holds the hash of a stage's inputs and settings, and is rewritten
# only when that hash changes, so a stage reruns on new content, never on a
# newer date alone.
define stamp
	@mkdir -p $(@D)
	@{ cat $(1); printf '%s\n' $(foreach name,$(2),'$(name)=$($(name))'); } | sha256sum > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

PLATFORM_SETTINGS := DESIGN_TOP SDC_FILE SRAM_MASTER TECH_LEF SC_LEF MACRO_LEF_FILES LIB_FILES \
                     FAST_LIB_FILES TYP_LIB_FILES MACRO_LIB_FILES MACRO_FAST_LIB_FILES MACRO_TYP_LIB_FILES \
                     DONT_USE_CELLS TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT CLOCK_GATE_CELL CORNERS \
                     NUM_THREADS TOOL_VERSIONS
LAYOUT_SCRIPTS    := flow/common.tcl $(SETRC_FILE) $(SDC_FILE)
LAYOUT_SETTINGS   := PNR_RUN PIXEL_CLOCK AXI_CLOCK SCAN_ENABLE DATA_MAX_TRANSITION AXI_INPUT_PATH

SYNTH_INPUTS      := $(RTL_FILES) $(DESIGN_FILE) $(SYNTH_SCRIPT) $(SDC_FILE)
FLOORPLAN_INPUTS  := flow/floorplan.tcl flow/ties.tcl flow/scan_replace.tcl $(PDN_TCL) $(LAYOUT_SCRIPTS)
PLACE_INPUTS      := flow/place.tcl flow/ties.tcl flow/scan_stitch.tcl flow/clocks.tcl flow/exchange.tcl flow/gate_tree.tcl \
                     flow/spares.tcl \
                     $(LAYOUT_SCRIPTS)

SYNTH_SETTINGS     := SYNTH_RUN SYNTH_EFFORT SDC_HELPER_DIR
FLOORPLAN_SETTINGS := CORE_UTILIZATION DIE_ASPECT_RATIO DIE_WIDTH CORE_MARGIN PLACE_SITE NORTH_BAND_SHARE \
                      SRAM_ORIENTATIONS SRAM_CHANNEL SRAM_BACK_GAP MACRO_PLACE_HALO TIE_MAX_FANOUT PIN_TRACKS_NORTH \
                      PIN_TRACKS_SOUTH PIN_TRACKS_SIDE REVISION_CELLS
PLACE_SETTINGS     := PLACE_DENSITY PORT_BUFFER_DISTANCE EXCHANGE_REGISTERS EXCHANGE_EDGE_GAP PIXEL_CLOCK AXI_CLOCK SCAN_ENABLE RESET_PORTS SCAN_CHAINS_PIXEL \
                      SCAN_CHAINS_AXI MIN_ROUTING_LAYER MAX_ROUTING_LAYER REVISION_CELLS SPARE_REACH SPARE_CELLS \
                      SPARE_FLOP CLOCKED_SPARES TIE_MAX_FANOUT

.PHONY: FORCE
FORCE:

$(SYNTH_DIR)/stamps/synth: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS) $(PLATFORM_SETTINGS))

$(STAMPS)/floorplan: FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS) $(LAYOUT_SETTINGS) $(PLATFORM_SETTINGS))

$(STAMPS)/place: FORCE
	$(call stamp,$(PLACE_INPUTS),$(PLACE_SETTINGS) $(LAYOUT_SETTINGS) $(PLATFORM_SETTINGS))

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

.PHONY: all synth floorplan place ci-flow ci bench early signoff run clean

all: place

synth: $(SYNTH_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
place: $(BUILD_DIR)/place.odb $(BUILD_DIR)/place.png $(BUILD_DIR)/spares.png

# Rewritten only when the list changes, so a newer date alone rebuilds nothing
$(SYNTH_DIR)/synth.files: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_FILES) > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

# The synthesized netlist of the variant
$(SYNTH_DIR)/synth.v: $(SYNTH_DIR)/stamps/synth $(SYNTH_DIR)/synth.files
	@mkdir -p $(SYNTH_DIR)/logs
	SYNTH_FILE_LIST=$(SYNTH_DIR)/synth.files SYNTH_SDC=$(SDC_FILE) SYNTH_NETLIST=$@ \
	SYNTH_REPORTS=$(SYNTH_DIR)/synth \
	$(SYNTH_RUN) 2>&1 | tee $(SYNTH_DIR)/logs/synth.log

$(BUILD_DIR)/floorplan.odb: $(SYNTH_DIR)/synth.v $(STAMPS)/floorplan
	@mkdir -p $(LOGS)
	SYNTH_NETLIST=$< $(PNR_RUN) flow/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/floorplan.odb $(STAMPS)/place
	@mkdir -p $(LOGS)
	$(PNR_RUN) flow/place.tcl 2>&1 | tee $(LOGS)/place.log

# Spare groups, clocked spares and revision cells, each group with its reach
$(BUILD_DIR)/spares.png: $(BUILD_DIR)/place.odb flow/spares_map.py
	python3 flow/spares_map.py --def $(BUILD_DIR)/place.def --lef $(SC_LEF) $(MACRO_LEF_FILES) \
	    --reach $(SPARE_REACH) --out $@ 2>&1 | tee $(LOGS)/spares.picture.log

$(BUILD_DIR)/%.png: $(BUILD_DIR)/%.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/$*.def PICTURE_FILE=$@ \
	$(OPENROAD) -no_init -no_splash -exit flow/picture.tcl 2>&1 | tee $(LOGS)/$*.picture.log

# Clock tree, routing, finish and hand-off views
include flow/backend.mk

# Settings of the compact layout and of the single-port derivative over
# those of the drop-in layout
ifeq ($(LAYOUT),compact)
include flow/compact.mk
endif
ifeq ($(LAYOUT),sp)
include flow/sp.mk
endif

# Release 1.3.1: the metal-only change on the routed base
include flow/eco.mk

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The flow through placement fails on a constraint that names nothing, and
# its stages fail on an unconstrained endpoint, an illegal placement or a
# supply net in pieces.
ci-flow: $(BUILD_DIR)/place.odb
	@if grep -E '\[WARNING STA-(036[0-9]|0473)\]' $(LOGS)/floorplan.log $(LOGS)/place.log; then \
	    echo "ci-flow: the constraints name objects that the design lacks"; exit 1; fi

# Constraints and taps of the placed block, by the sign-off command
early: $(BUILD_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/place.def

# Own checks, equivalence and the simulations
include scripts/checks.mk
include scripts/abutted_selftest.mk
include scripts/handoff.mk
include scripts/power.mk
include tools/equivalence.mk
include tools/simchecks.mk

# Every check of a landing, counted; CI runs this target
ci:
	@bash scripts/ci.sh

# Every level from the sources to GDS, the sign-off command on it, then the
# project's own checks of what sign-off does not measure, for each layout in
# turn. A metal revision named by METAL_ECO is built on the drop-in layout's
# routed base and signed off as well.
SIGNOFF_TARGETS := finish views $(if $(and $(METAL_ECO),$(filter dropin,$(LAYOUT))),eco-views)

.PHONY: signoff-layout
signoff:
	status=0; \
	for layout in $(LAYOUTS); do \
	    $(MAKE) LAYOUT=$$layout signoff-layout || status=1; \
	done; \
	exit $$status

signoff-layout: $(SIGNOFF_TARGETS)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) || status=1; \
	$(MAKE) -k check-floorplan check-floorplan-target-selftest check-clock check-clock-signoff report-domain-skew check-exchange \
	    check-abutted check-liberty check-constant-flops \
	    check-handoff-sdc check-handoff-sdc-selftest check-base check-base-selftest \
	    reset-xcheck reset-xcheck-final scan-shift equivalence EQUIV_STAGE=final power-modes report-data-slew \
	    $(MBIST_SIGNOFF_TARGETS) \
	    reset-xcheck-selftest check-abutted-selftest check-antenna-lef-selftest \
	    $(if $(filter compact sp,$(LAYOUT)),check-pin-order check-pin-order-selftest) || status=1; \
	if [ -n "$(METAL_ECO)" ] && [ "$(LAYOUT)" = dropin ]; then \
	    $(MAKE) eco-signoff || status=1; \
	    $(MAKE) -k eco-checks eco-masks eco-picture || status=1; \
	fi; \
	exit $$status

# Pictures of the documents from the three layouts' builds, at one scale
# (ImageMagick): make pictures after every layout's finish and route
PICTURE_SCALE := 42.64%
DROPIN_BUILD  := build/$(LAYOUT_NAME_dropin)
COMPACT_BUILD := build/$(LAYOUT_NAME_compact)
SP_BUILD      := build/$(LAYOUT_NAME_sp)

.PHONY: pictures
pictures:
	convert $(DROPIN_BUILD)/final.png -resize $(PICTURE_SCALE) \( -size 24x1 xc:black \) \
	    \( $(COMPACT_BUILD)/final.png -resize $(PICTURE_SCALE) \) \( -size 24x1 xc:black \) \
	    \( $(SP_BUILD)/final.png -resize $(PICTURE_SCALE) \) -background black -gravity south \
	    +append -colors 256 PNG8:doc/images/layouts.png
	convert $(COMPACT_BUILD)/place.png -resize $(PICTURE_SCALE) -colors 256 PNG8:doc/images/compact_placed.png
	convert $(COMPACT_BUILD)/route.congestion.png -resize 50% doc/images/compact_congestion.png
	cp $(COMPACT_BUILD)/spares.png doc/images/compact_spares.png
	convert $(SP_BUILD)/place.png -resize $(PICTURE_SCALE) -colors 256 PNG8:doc/images/sp_placed.png
	convert $(SP_BUILD)/route.congestion.png -resize 50% doc/images/sp_congestion.png
	cp $(SP_BUILD)/spares.png doc/images/sp_spares.png

# The testbench alone
bench:
	bash tools/run_bench.sh

# A layout script of one's own in the flow's settings: make run SCRIPT=file.tcl
run:
	$(PNR_RUN) $(SCRIPT)

clean:
	rm -rf $(BUILD_DIR)
