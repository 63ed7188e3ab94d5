# ==============================================================================
# eco.mk : a metal-only revision on the routed base
# ==============================================================================

# The patched sources, their synthesis, the metal change on the base's
# routed database, and the base's own finish and view scripts run on the
# ECO's build folder.
include scripts/eco_source.mk

ECO_SCRIPT   := eco/$(METAL_ECO).tcl
ECO_LOGS     := $(ECO_DIR)/logs
METAL_ECO_SETTINGS := ECO_HOLD_LIMIT FILL_CELLS RCX_RULES SPEF_CORNERS
ECO_SIGNOFF  := build/signoff/ventoux_mac-eco

# Hold that the change must leave on its own paths at the fast corner, in ns
export ECO_HOLD_LIMIT := 0.10

.PHONY: eco-metal eco-finish eco-views eco-signoff eco-checks eco-masks eco-picture

eco-metal: $(ECO_DIR)/eco.odb
eco-finish: $(ECO_DIR)/final.gds
eco-views: $(ECO_DIR)/views.done

# The base's view rules run again in the ECO's folder (eco-views), where
# the rules below would clash with the base's stages of the same names.
ifneq ($(BUILD_DIR),$(ECO_DIR))

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL, the reference of equivalence
# ------------------------------------------------------------------------------

$(ECO_STAMPS)/synth: FORCE
	@mkdir -p $(@D)
	$(call stamp,$(ECO_SOURCE)/design.json $(SYNTH_SCRIPT) $(SDC_FILE),$(SYNTH_SETTINGS) $(PLATFORM_SETTINGS))

$(ECO_DIR)/synth.v: $(ECO_SOURCE)/design.json $(ECO_STAMPS)/synth
	@mkdir -p $(ECO_LOGS)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $(ECO_DIR)/synth.files
	SYNTH_FILE_LIST=$(ECO_DIR)/synth.files SYNTH_SDC=$(SDC_FILE) SYNTH_NETLIST=$@ \
	SYNTH_REPORTS=$(ECO_DIR)/synth \
	$(SYNTH_RUN) 2>&1 | tee $(ECO_LOGS)/synth.log

# ------------------------------------------------------------------------------
# Metal change on the routed base
# ------------------------------------------------------------------------------

$(ECO_STAMPS)/eco: FORCE
	@if [ ! -f "$(ECO_SCRIPT)" ]; then \
	    echo "no metal revision: name one whose script is in eco/, as METAL_ECO=NAME"; exit 1; fi
	@mkdir -p $(@D)
	$(call stamp,$(ECO_SCRIPT) eco/base.fingerprint $(LAYOUT_SCRIPTS) $(PNR_SETTINGS_TCL),METAL_ECO $(METAL_ECO_SETTINGS) $(LAYOUT_SETTINGS) $(PLATFORM_SETTINGS))

# The base that make rebuilt must be the released one, cell for cell and in
# every base layer, or the change would not fit the masks already made.
$(ECO_DIR)/eco.odb: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds $(ECO_STAMPS)/eco
	@mkdir -p $(ECO_LOGS)
	$(MAKE) check-base
	BASE_DIR=$(BUILD_DIR) BUILD_DIR=$(ECO_DIR) $(PNR_RUN) $(ECO_SCRIPT) 2>&1 | tee $(ECO_LOGS)/eco.log

# ------------------------------------------------------------------------------
# Finish, GDS and hand-off views, by the base's scripts
# ------------------------------------------------------------------------------

$(ECO_DIR)/final.odb: $(ECO_DIR)/eco.odb flow/finish.tcl
	BUILD_DIR=$(ECO_DIR) $(PNR_RUN) flow/finish.tcl 2>&1 | tee $(ECO_LOGS)/finish.log

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb flow/merge_gds.py
	$(KLAYOUT) -zz -r flow/merge_gds.py \
	    -rd tech=$(KLAYOUT_TECH_FILE) -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	    -rd lef_files="$(abspath $(TECH_LEF) $(SC_LEF) $(MACRO_LEF_FILES))" \
	    -rd gds_files="$(GDS_FILES)" -rd def_file=$(ECO_DIR)/final.def \
	    -rd top=$(DESIGN_TOP) -rd out=$@ 2>&1 | tee $(ECO_LOGS)/gds.log

# The views of the ECO build come from the base's rules in its own folder;
# they are written anew whenever the finished layout changes. A metal
# change leaves the chip's constraints as they are, so the hand-off SDC of
# each mode is the base's, and the hand-off check times it on the ECO's
# layout.
ECO_HANDOFF_SDC := $(foreach mode,func shift,$(DESIGN_TOP).$(mode).sdc)

$(ECO_DIR)/views.done: $(ECO_DIR)/final.odb $(ECO_DIR)/final.gds $(addprefix $(VIEWS)/,$(ECO_HANDOFF_SDC))
	rm -rf $(ECO_DIR)/views
	mkdir -p $(ECO_DIR)/views
	cp $(addprefix $(VIEWS)/,$(ECO_HANDOFF_SDC)) $(ECO_DIR)/views/
	$(MAKE) BUILD_DIR=$(ECO_DIR) -o $(ECO_DIR)/final.odb -o $(ECO_DIR)/final.gds \
	    $(addprefix -o $(ECO_DIR)/views/,$(ECO_HANDOFF_SDC)) views
	touch $@

# ------------------------------------------------------------------------------
# Sign-off and own checks of the ECO's build
# ------------------------------------------------------------------------------

# The checks of the base, on the ECO's folder, with the ECO's RTL, cases and
# sign-off parasitics where they read them. The ECO's built files are taken
# as they are, since the base's rules in that folder would build them anew
# from the patched synthesis.
ECO_BUILT  = $(ECO_DIR)/synth.v $(ECO_DIR)/eco.odb $(ECO_DIR)/final.odb $(ECO_DIR)/final.gds \
             $(wildcard $(ECO_DIR)/views/*)
ECO_CHECKS = $(MAKE) -k $(addprefix -o ,$(ECO_BUILT)) \
             BUILD=$(ECO_DIR) BUILD_DIR=$(ECO_DIR) SYNTH_DIR=$(ECO_DIR) SIGNOFF_PARASITICS=$(ECO_SIGNOFF)/parasitics SIGNOFF_DIR=$(ECO_SIGNOFF) \
             EQUIV_DESIGN=$(ECO_SOURCE)/design.json POWER_CASES=$(ECO_SOURCE)/tests/cases \
             POWER_WORK=build/power_eco XCHECK_WORK=build/simchecks/reset_xcheck_eco

eco-signoff: $(ECO_DIR)/synth.v $(ECO_DIR)/views.done
	signoff run signoff/ventoux_mac_eco.toml

eco-checks: $(ECO_DIR)/synth.v $(ECO_DIR)/views.done
	status=0; \
	$(ECO_CHECKS) check-clock-signoff check-exchange check-abutted check-liberty \
	    check-handoff-sdc power-modes report-data-slew || status=1; \
	tools/reset_xcheck.sh --seed $(SIM_SEED) --work build/simchecks/reset_xcheck_eco \
	    --rtl-dir $(ECO_SOURCE)/rtl --synth $(ECO_DIR)/synth.v --final $(ECO_DIR)/final.v rtl synth final || status=1; \
	tools/scan_shift.sh --seed $(SIM_SEED) --netlist $(ECO_DIR)/final.v --log $(BUILD_DIR)/logs/place.log || status=1; \
	$(ECO_CHECKS) equivalence EQUIV_STAGE=final || status=1; \
	exit $$status

# Every layer of the base's GDS against the ECO's: the masks that change
eco-masks: $(ECO_DIR)/final.gds
	@mkdir -p $(ECO_DIR)/reports
	$(BASE_RUN) --gds $(BUILD_DIR)/final.gds --compare-gds $(ECO_DIR)/final.gds | tee $(ECO_DIR)/reports/masks.rpt

# The changed nets and the cells they join, over their region
eco-picture: $(ECO_DIR)/final.odb flow/eco_map.py
	python3 flow/eco_map.py --def $(ECO_DIR)/final.def --lef $(SC_LEF) $(MACRO_LEF_FILES) \
	    --changes $(ECO_DIR)/reports/eco_metal.changes.rpt --out $(ECO_DIR)/eco.png --scale 2

endif
