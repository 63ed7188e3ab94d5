# ==============================================================================
# checks.mk : own layout and timing checks beside sign-off
# ==============================================================================

BUILD           ?= $(BUILD_DIR)
CHECKS          ?= $(BUILD)/checks
SETTINGS        ?= flow/config.mk $(if $(filter compact,$(LAYOUT)),flow/compact.mk) $(if $(filter sp,$(LAYOUT)),flow/sp.mk)
PYTHON          ?= python3
OPENROAD        ?= openroad
STA             ?= sta
CHECK_THREADS   ?= 4

# ------------------------------------------------------------------------------
# Databases
# ------------------------------------------------------------------------------

FLOORPLAN_DEF   ?= $(BUILD)/floorplan.def
PLACED_DEF      ?= $(BUILD)/place.def
FINAL_DEF       ?= $(BUILD)/final.def
FINAL_GDS       ?= $(BUILD)/final.gds
FINAL_NETLIST   ?= $(BUILD)/final.v
FINAL_SPEF      ?= $(BUILD)/final.spef
VIEW            ?= $(BUILD)/views/$(DESIGN_TOP)_{corner}.lib
CLOCK_DEF       ?= $(FINAL_DEF)
CLOCK_SPEF      ?= $(FINAL_SPEF)
CLOCK_CORNERS   ?= slow typical fast
LIBERTY_CORNERS ?= slow typical fast

OPENROAD_RUN    = $(OPENROAD) -no_init -no_splash -exit -threads $(CHECK_THREADS)
STA_RUN         = $(STA) -no_init -no_splash -exit -threads $(CHECK_THREADS)

.PHONY: check-floorplan check-floorplan-selftest check-floorplan-target-selftest check-clock check-clock-signoff check-clock-selftest report-sram-pins report-domain-skew report-gate-enables report-liberty-paths report-data-slew report-long-nets \
        check-exchange check-pin-order check-pin-order-selftest check-abutted check-liberty base-fingerprint check-base check-base-selftest

# ------------------------------------------------------------------------------
# Floorplan, pins and scan chains
# ------------------------------------------------------------------------------

check-floorplan:
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --floorplan-def $(FLOORPLAN_DEF) \
	    --settings $(SETTINGS) --layout $(LAYOUT) | tee $(CHECKS)/floorplan.log

# The copy has one exchange pin moved, one SRAM turned and one cell of a
# spare group deleted, and the check must fail on it with those three
# findings among its failures.
check-floorplan-selftest:
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --floorplan-def $(FLOORPLAN_DEF) \
	    --settings $(SETTINGS) --layout $(LAYOUT) --write-broken $(CHECKS)/broken.def
	if $(PYTHON) scripts/check_floorplan.py --def $(CHECKS)/broken.def --floorplan-def $(FLOORPLAN_DEF) \
	    --settings $(SETTINGS) --layout $(LAYOUT) > $(CHECKS)/broken.log; then \
	    echo "FAIL check-floorplan-selftest: the check passed the broken copy"; exit 1; fi
	grep -E '^FAIL' $(CHECKS)/broken.log
	if grep -q '^FAIL SRAM orientation' $(CHECKS)/broken.log && \
	   grep -q '^FAIL exchange offsets' $(CHECKS)/broken.log && \
	   grep -q '^FAIL spare groups' $(CHECKS)/broken.log; then \
	    echo "PASS check-floorplan-selftest: the broken copy fails on the turned SRAM, the moved pin and the spare group"; \
	else \
	    echo "FAIL check-floorplan-selftest: the check missed the turned SRAM, the moved pin or the spare group"; exit 1; fi

# Each layout held to another layout's targets must fail on its
# utilization: the drop-in layout and the derivative, both at 53%, against
# the compact layout's, and the compact layout against the drop-in's
OTHER_LAYOUT    = $(if $(filter compact,$(LAYOUT)),dropin,compact)

check-floorplan-target-selftest:
	@mkdir -p $(CHECKS)
	if $(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --floorplan-def $(FLOORPLAN_DEF) \
	    --settings $(SETTINGS) --layout $(OTHER_LAYOUT) > $(CHECKS)/other_target.log; then \
	    echo "FAIL check-floorplan-target-selftest: the $(LAYOUT) layout passed the $(OTHER_LAYOUT) layout's targets"; exit 1; fi
	grep -E '^FAIL' $(CHECKS)/other_target.log
	if grep -q '^FAIL utilization:' $(CHECKS)/other_target.log; then \
	    echo "PASS check-floorplan-target-selftest: the $(LAYOUT) layout fails the $(OTHER_LAYOUT) layout's utilization"; \
	else \
	    echo "FAIL check-floorplan-target-selftest: the $(LAYOUT) layout failed for another reason"; exit 1; fi

# ------------------------------------------------------------------------------
# Clock insertion delay and skew, judged at the slow corner
# ------------------------------------------------------------------------------

# After the tree alone: make check-clock CLOCK_DEF=$(BUILD)/cts.def CLOCK_SPEF=
# (without a SPEF the wires are estimated from placement)

check-clock:
	@mkdir -p $(CHECKS)
	status=0; \
	for corner in $(CLOCK_CORNERS); do \
	    CHECK_CORNER=$$corner CHECK_DESIGN=$(CLOCK_DEF) CHECK_SPEF=$(CLOCK_SPEF) \
	    $(OPENROAD_RUN) scripts/clock_tree.tcl > $(CHECKS)/clock_tree.$$corner.log 2>&1 || status=1; \
	    grep -v -E '^\[(INFO|WARNING)|^  ' $(CHECKS)/clock_tree.$$corner.log || true; \
	done; \
	exit $$status

# The same on the parasitics that the sign-off command extracted, which is
# the judgement of record; run after it
SIGNOFF_PARASITICS ?= build/signoff/$(SIGNOFF_NAME)/parasitics

check-clock-signoff:
	@mkdir -p $(CHECKS)/signoff
	status=0; \
	for corner in $(CLOCK_CORNERS); do \
	    case $$corner in \
	        slow)    spef=$(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef ;; \
	        typical) spef=$(SIGNOFF_PARASITICS)/typ_1p20V_25C.spef ;; \
	        fast)    spef=$(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef ;; \
	    esac; \
	    if [ ! -f $$spef ]; then echo "FAIL check-clock-signoff: no $$spef"; status=1; continue; fi; \
	    CHECK_CORNER=$$corner CHECK_DESIGN=$(CLOCK_DEF) CHECK_SPEF=$$spef \
	    $(OPENROAD_RUN) scripts/clock_tree.tcl > $(CHECKS)/signoff/clock_tree.$$corner.log 2>&1 || status=1; \
	    grep -v -E '^\[(INFO|WARNING)|^  ' $(CHECKS)/signoff/clock_tree.$$corner.log || true; \
	done; \
	exit $$status

# Skew between the clk and aclk pins of one instance that the paths between
# the domains tolerate, in each direction, at the slow and fast corners, on
# the sign-off's parasitics; run after it
report-domain-skew:
	@mkdir -p $(CHECKS)/signoff
	status=0; \
	for corner in slow fast; do \
	    case $$corner in \
	        slow) spef=$(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef ;; \
	        fast) spef=$(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef ;; \
	    esac; \
	    if [ ! -f $$spef ]; then echo "FAIL report-domain-skew: no $$spef"; status=1; continue; fi; \
	    CHECK_CORNER=$$corner CHECK_LAYOUT=$(LAYOUT) CHECK_DESIGN=$(FINAL_DEF) CHECK_SPEF=$$spef \
	    $(OPENROAD_RUN) scripts/domain_skew.tcl > $(CHECKS)/signoff/domain_skew.$$corner.log 2>&1 || status=1; \
	    grep -v -E '^\[(INFO|WARNING)|^Warning' $(CHECKS)/signoff/domain_skew.$$corner.log || true; \
	done; \
	exit $$status

# Setup and hold slack at the SRAM pins, for the clock lead; a report
SRAM_SPEF ?= $(FINAL_SPEF)

report-sram-pins:
	@mkdir -p $(CHECKS)
	for corner in slow fast; do \
	    CHECK_CORNER=$$corner CHECK_DESIGN=$(FINAL_DEF) CHECK_SPEF=$(SRAM_SPEF) \
	    $(OPENROAD_RUN) scripts/sram_pins.tcl > $(CHECKS)/sram_pins.$$corner.log 2>&1 || exit 1; \
	    grep -v -E '^\[(INFO|WARNING)|^  ' $(CHECKS)/sram_pins.$$corner.log; \
	done

# Setup at the slow corner and hold at the fast corner at every clock-gate
# enable, with the register that drives it
report-gate-enables:
	@mkdir -p $(CHECKS)
	for corner in slow fast; do \
	    CHECK_CORNER=$$corner CHECK_DESIGN=$(FINAL_DEF) CHECK_SPEF=$(SRAM_SPEF) \
	    $(OPENROAD_RUN) scripts/gate_enables.tcl > $(CHECKS)/gate_enables.$$corner.log 2>&1 || exit 1; \
	    grep -v -E '^\[(INFO|WARNING)|^  ' $(CHECKS)/gate_enables.$$corner.log; \
	done

# The placed design has no tree yet, so the check must fail on it.
check-clock-selftest:
	@mkdir -p $(CHECKS)
	if CHECK_CORNER=slow CHECK_DESIGN=$(PLACED_DEF) \
	    $(OPENROAD_RUN) scripts/clock_tree.tcl > $(CHECKS)/clock_tree.placed.log 2>&1; then \
	    echo "FAIL check-clock-selftest: the check passed the placed design"; exit 1; fi
	grep -E '^FAIL' $(CHECKS)/clock_tree.placed.log
	if grep -q '^FAIL clk insertion delay' $(CHECKS)/clock_tree.placed.log; then \
	    echo "PASS check-clock-selftest: the placed design fails the insertion-delay window"; \
	else \
	    echo "FAIL check-clock-selftest: the placed design failed for another reason"; exit 1; fi

# ------------------------------------------------------------------------------
# Exchange pins
# ------------------------------------------------------------------------------

check-exchange:
	@mkdir -p $(CHECKS)
	CHECK_DESIGN=$(FINAL_DEF) $(OPENROAD_RUN) scripts/check_exchange.tcl > $(CHECKS)/exchange.log 2>&1 \
	    || { grep -v -E '^\[(INFO|WARNING)|^  ' $(CHECKS)/exchange.log; exit 1; }
	grep -v -E '^\[(INFO|WARNING)|^  ' $(CHECKS)/exchange.log

# ------------------------------------------------------------------------------
# Pin order of the compact layout and the derivative against the drop-in
# layout's
# ------------------------------------------------------------------------------

PIN_ORDER_REFERENCE ?= build/$(DESIGN)/views/$(DESIGN_TOP).pins

check-pin-order:
	$(PYTHON) scripts/pin_order.py --compare $(BUILD)/views/$(DESIGN_TOP).pins $(PIN_ORDER_REFERENCE)

# A copy with two neighbouring east pins swapped must fail on the east edge
check-pin-order-selftest:
	@mkdir -p $(CHECKS)
	awk '$$1 == "east" && !done { if (held) { print; print held; done = 1; next } held = $$0; next } \
	     held && !done { print held; held = "" } { print }' $(BUILD)/views/$(DESIGN_TOP).pins \
	    > $(CHECKS)/swapped.pins
	if $(PYTHON) scripts/pin_order.py --compare $(CHECKS)/swapped.pins $(PIN_ORDER_REFERENCE) \
	    > $(CHECKS)/swapped.log; then \
	    echo "FAIL check-pin-order-selftest: the swapped copy passed"; exit 1; fi
	grep -E '^FAIL' $(CHECKS)/swapped.log
	if [ "$$(grep -c '^FAIL' $(CHECKS)/swapped.log)" = 1 ] && grep -q '^FAIL pin order east' $(CHECKS)/swapped.log; then \
	    echo "PASS check-pin-order-selftest: the copy with two east pins swapped fails on the east edge alone"; \
	else \
	    echo "FAIL check-pin-order-selftest: the swapped copy failed elsewhere"; exit 1; fi

# ------------------------------------------------------------------------------
# Two abutted instances, from netlists and from Liberty views
# ------------------------------------------------------------------------------

check-abutted:
	@mkdir -p $(CHECKS)/abutted
	status=0; \
	for corner in slow fast; do \
	    ABUT_SOURCE=netlist CHECK_CORNER=$$corner CHECK_WORK=$(CHECKS)/abutted \
	    CHECK_NETLIST=$(FINAL_NETLIST) CHECK_SPEF=$(FINAL_SPEF) \
	    $(STA_RUN) scripts/abutted_timing.tcl || status=1; \
	    ABUT_SOURCE=liberty CHECK_CORNER=$$corner CHECK_WORK=$(CHECKS)/abutted \
	    ABUT_VIEW=$$(echo '$(VIEW)' | sed "s/{corner}/$$corner/") \
	    $(STA_RUN) scripts/abutted_timing.tcl || status=1; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Liberty views against the routed block
# ------------------------------------------------------------------------------

# The hold path of s_axi_araddr[2] and the setup path of s_axi_wstrb[0] at
# the slow corner, in the model writer's session (with the timer's defaults
# and with the models' settings) and in the Liberty check's netlist session
report-liberty-paths: $(BUILD)/views_func.sdc
	@mkdir -p $(CHECKS)
	CORNERS=slow SDC_FILE=$(BUILD)/views_func.sdc \
	$(PNR_RUN) scripts/liberty_paths_view.tcl > $(CHECKS)/liberty_paths.view.log 2>&1
	CHECK_CORNER=slow CHECK_NETLIST=$(FINAL_NETLIST) CHECK_SPEF=$(FINAL_SPEF) \
	$(STA_RUN) scripts/liberty_paths_netlist.tcl > $(CHECKS)/liberty_paths.netlist.log 2>&1
	grep -v -E '^\[(INFO|WARNING)' $(CHECKS)/liberty_paths.view.log $(CHECKS)/liberty_paths.netlist.log

# Worst input transition of the routed block at the slow corner against the
# flow's data transition limit, on the flow's extraction
report-data-slew:
	@mkdir -p $(CHECKS)
	CHECK_CORNER=slow CHECK_NETLIST=$(FINAL_NETLIST) CHECK_SPEF=$(FINAL_SPEF) \
	$(STA_RUN) scripts/data_slew.tcl > $(CHECKS)/data_slew.log 2>&1 || status=1; \
	grep -v -E '^\[(INFO|WARNING)|^Warning' $(CHECKS)/data_slew.log; exit $${status:-0}

# Routed nets over 800 um, beside the span of their pins
LONG_NET_DEF    ?= $(FINAL_DEF)

report-long-nets:
	@mkdir -p $(CHECKS)
	CHECK_DESIGN=$(LONG_NET_DEF) LONG_NET_LENGTH=800 LONG_NET_DETOUR=2.0 \
	LONG_NET_REPORT=$(CHECKS)/long_nets.$(basename $(notdir $(LONG_NET_DEF))).rpt \
	$(OPENROAD_RUN) scripts/long_nets.tcl > $(CHECKS)/long_nets.log 2>&1 || status=1; \
	grep -v -E '^\[(INFO|WARNING)|^Warning' $(CHECKS)/long_nets.log; exit $${status:-0}

check-liberty:
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/check_liberty.py --netlist $(FINAL_NETLIST) --spef $(FINAL_SPEF) --view '$(VIEW)' \
	    --corners $(LIBERTY_CORNERS) --work $(CHECKS)/liberty --sta $(STA)

# ------------------------------------------------------------------------------
# Base of metal-only ECOs
# ------------------------------------------------------------------------------

BASE_FINGERPRINT ?= $(BASE_FINGERPRINT_$(LAYOUT))
BASE_RUN         = $(PYTHON) scripts/base_fingerprint.py --layer-map $(PLATFORM_DIR)/sg13g2.map \
                   --layer-names $(PLATFORM_DIR)/sg13g2.lyp

base-fingerprint:
	@mkdir -p $(dir $(BASE_FINGERPRINT))
	$(BASE_RUN) --def $(FINAL_DEF) --gds $(FINAL_GDS) --out $(BASE_FINGERPRINT)

check-base:
	@mkdir -p $(CHECKS)
	$(BASE_RUN) --def $(FINAL_DEF) --gds $(FINAL_GDS) --check $(BASE_FINGERPRINT) | tee $(CHECKS)/base.log

# The pair must match its own fingerprint, a DEF with one cell moved by a
# site must fail on the cells alone, and a GDS with one Activ shape moved
# must fail on Activ alone.
check-base-selftest:
	@mkdir -p $(CHECKS)/base
	$(BASE_RUN) --def $(FINAL_DEF) --gds $(FINAL_GDS) --out $(CHECKS)/base/base.fingerprint
	$(BASE_RUN) --def $(FINAL_DEF) --write-moved-def $(CHECKS)/base/moved.def
	$(BASE_RUN) --gds $(FINAL_GDS) --write-changed-gds $(CHECKS)/base/changed.gds
	if ! $(BASE_RUN) --def $(FINAL_DEF) --gds $(FINAL_GDS) --check $(CHECKS)/base/base.fingerprint \
	    > $(CHECKS)/base/unchanged.log; then \
	    grep -E '^FAIL' $(CHECKS)/base/unchanged.log; \
	    echo "FAIL check-base-selftest: the unchanged pair fails"; exit 1; fi
	if $(BASE_RUN) --def $(CHECKS)/base/moved.def --gds $(FINAL_GDS) --check $(CHECKS)/base/base.fingerprint \
	    > $(CHECKS)/base/moved.log; then \
	    echo "FAIL check-base-selftest: the check passed the moved cell"; exit 1; fi
	if $(BASE_RUN) --def $(FINAL_DEF) --gds $(CHECKS)/base/changed.gds --check $(CHECKS)/base/base.fingerprint \
	    > $(CHECKS)/base/changed.log; then \
	    echo "FAIL check-base-selftest: the check passed the changed Activ shape"; exit 1; fi
	grep -E '^FAIL' $(CHECKS)/base/moved.log $(CHECKS)/base/changed.log
	if [ "$$(grep -c '^FAIL' $(CHECKS)/base/moved.log)" = 1 ] && grep -q '^FAIL base cells:' $(CHECKS)/base/moved.log && \
	   [ "$$(grep -c '^FAIL' $(CHECKS)/base/changed.log)" = 1 ] && \
	   grep -q '^FAIL base Activ.drawing:' $(CHECKS)/base/changed.log; then \
	    echo "PASS check-base-selftest: the unchanged pair passes, the moved cell and the Activ shape fail alone"; \
	else \
	    echo "FAIL check-base-selftest: a broken copy failed on another section"; exit 1; fi

# ------------------------------------------------------------------------------
# CORDIC against release 1.3.1's
# ------------------------------------------------------------------------------

# Every (I, Q) input and a random stream with gaps, result for result, with
# the latency of each
.PHONY: cordic-compare
cordic-compare:
	bash scripts/cordic_compare.sh build/cordic_compare

# ------------------------------------------------------------------------------
# Committed bench cases against the model
# ------------------------------------------------------------------------------

# The cases of both variants are written afresh and must equal the
# committed ones file for file, so a change of the model or the generator
# cannot land without its cases.
CASES_WORK ?= build/cases

.PHONY: check-cases
check-cases:
	rm -rf $(CASES_WORK)
	$(PYTHON) model/gen_cases.py --out $(CASES_WORK) > $(CASES_WORK).log
	diff -r tests/cases $(CASES_WORK)/cases > $(CASES_WORK).diff && \
	diff -r tests/cases_sp $(CASES_WORK)/cases_sp >> $(CASES_WORK).diff || \
	{ head -n 20 $(CASES_WORK).diff; echo "FAIL check-cases: the committed cases differ from the model's"; exit 1; }
	@echo "PASS check-cases: tests/cases and tests/cases_sp as the model writes them"

# ------------------------------------------------------------------------------
# Registers that load a constant
# ------------------------------------------------------------------------------

# A register whose D input is a tie cell serves no function; synthesis
# keeps it and scan stitches it. The spares come in after synthesis.
.PHONY: check-constant-flops
check-constant-flops: $(SYNTH_DIR)/synth.v
	python3 scripts/check_constant_flops.py $<

# ------------------------------------------------------------------------------
# Worst setup path of each unit
# ------------------------------------------------------------------------------

# At placement on estimated parasitics by default. Each unit's count is of
# its endpoints under the +0.6 ns screen of ideas judged at placement.
UNIT_STAGE       ?= place
UNIT_SLACK_LIMIT ?= 20
UNIT_WORK         = $(CHECKS)/units_$(UNIT_STAGE)

.PHONY: paths-by-unit
paths-by-unit:
	@mkdir -p $(UNIT_WORK)
	UNIT_STAGE=$(UNIT_STAGE) UNIT_SLACK_LIMIT=$(UNIT_SLACK_LIMIT) UNIT_REPORT=$(UNIT_WORK)/ends.rpt \
	$(PNR_RUN) scripts/paths_by_unit.tcl > $(UNIT_WORK)/paths.log 2>&1
	$(PYTHON) scripts/paths_by_unit.py --clocks $(UNIT_WORK)/ends.rpt.clocks $(UNIT_STAGE)=$(UNIT_WORK)/ends.rpt \
	    | tee $(UNIT_WORK)/units.txt

# ------------------------------------------------------------------------------
# Directed line periods on the layout's variant
# ------------------------------------------------------------------------------

LINE_PERIODS_WORK := build/line_periods$(subst design,,$(basename $(DESIGN_FILE)))

.PHONY: line-periods
line-periods:
	@mkdir -p $(LINE_PERIODS_WORK)
	python3 scripts/line_periods.py --out $(LINE_PERIODS_WORK)/cases --design $(DESIGN_FILE) \
	    --bench-design $(LINE_PERIODS_WORK)/design.json
	bash tools/run_bench_design.sh $(LINE_PERIODS_WORK)/design.json $(LINE_PERIODS_WORK)/bench

# ------------------------------------------------------------------------------
# Placed area by unit and macro, the three layouts side by side
# ------------------------------------------------------------------------------

AREA_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

.PHONY: report-area-split
report-area-split:
	@mkdir -p build/reports
	python3 scripts/area_split.py --lef $(SC_LEF) $(foreach macro,$(AREA_MACROS),$(KIT_DIR)/sg13g2_sram/lef/$(macro).lef) \
	    --macro $(AREA_MACROS) --layout drop-in build/$(LAYOUT_NAME_dropin)/final.def \
	    --layout compact build/$(LAYOUT_NAME_compact)/final.def --layout derivative build/$(LAYOUT_NAME_sp)/final.def \
	    | tee build/reports/area_split.txt
