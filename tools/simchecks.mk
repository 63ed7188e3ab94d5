# ==============================================================================
# simchecks.mk : reset and scan simulations of the block
# ==============================================================================

BUILD_DIR   ?= build/ventoux_mac
SIM_SEED    ?= 1
XCHECK_WORK ?= $(BUILD_DIR)/simchecks/reset_xcheck

.PHONY: reset-xcheck reset-xcheck-final reset-xcheck-selftest scan-shift reset-cases \
        reset-cases-verilator mutant-tests mbist-faults mbist-faults-selftest mbist-faults-synth \
        mbist-faults-final mbist-faults-verilator mbist-faults-collision mbist-faults-mutants

# ------------------------------------------------------------------------------
# Four-state reset check
# ------------------------------------------------------------------------------

# RTL and synthesized netlist, in CI
reset-xcheck: $(SYNTH_DIR)/synth.v
	tools/reset_xcheck.sh --seed $(SIM_SEED) --work $(XCHECK_WORK) --synth $< rtl synth

# Routed netlist, in the full sign-off. scan_out is left out there, because
# the stitched chains end on datapath flops that have no reset.
reset-xcheck-final: $(BUILD_DIR)/final.odb
	tools/reset_xcheck.sh --seed $(SIM_SEED) --work $(XCHECK_WORK) --final $(BUILD_DIR)/final.v final

# Copies of the RTL and of the routed netlist with one control output broken,
# each of which must fail on that output
reset-xcheck-selftest: $(BUILD_DIR)/final.odb
	tools/reset_xcheck.sh --seed $(SIM_SEED) --work $(XCHECK_WORK) --final $(BUILD_DIR)/final.v selftest

# ------------------------------------------------------------------------------
# Shift through every chain of the latest stitched layout
# ------------------------------------------------------------------------------

scan-shift: $(BUILD_DIR)/place.odb
	tools/scan_shift.sh --seed $(SIM_SEED)

# ------------------------------------------------------------------------------
# Resets at a frame mark, line-buffer gates and read timers
# ------------------------------------------------------------------------------

reset-cases:
	tools/reset_cases.sh --work build/simchecks/reset_cases poppy

# The same bench built and run in Verilator, as the sign-off runs benches
reset-cases-verilator:
	tools/reset_cases.sh --work build/simchecks/reset_cases_verilator verilator

# Release 1.4's mutant survivors, each on a copy of the RTL, against the cases
mutant-tests:
	tools/mutant_tests.sh build/simchecks/mutant_tests

# ------------------------------------------------------------------------------
# Memory self-test against faulty SRAM cores
# ------------------------------------------------------------------------------

# The design file picks the variant: the two-port layouts run design.json,
# LAYOUT=sp the single-port derivative's design_sp.json.
MBIST_DESIGN := $(or $(DESIGN_FILE),$(if $(filter sp,$(LAYOUT)),design_sp.json,design.json))
MBIST_WORK   := build/simchecks/$(subst design,mbist_faults,$(basename $(notdir $(MBIST_DESIGN))))
MBIST_RUN    := tools/mbist_faults.sh --design $(MBIST_DESIGN) --seed $(SIM_SEED)

mbist-faults:
	$(MBIST_RUN) --work $(MBIST_WORK) rtl

# The RTL cases in Verilator, as sign-off runs benches, each from a random
# start of its own seed, with every assertion on from the first edge
mbist-faults-verilator:
	$(MBIST_RUN) --verilator --work $(MBIST_WORK)_verilator rtl

# A run told to expect a wrong FIRST_ADDRESS, which must fail
mbist-faults-selftest:
	$(MBIST_RUN) --work $(MBIST_WORK) selftest

# One forced read-and-write edge on a single-port bank after a random start,
# which must fail on the wrapper's assertion
mbist-faults-collision:
	$(MBIST_RUN) --verilator --work $(MBIST_WORK)_verilator collision

# Copies of the RTL with the injection target held or taken from the
# request, and on the derivative without its gap edge, each of which must
# fail
mbist-faults-mutants:
	$(MBIST_RUN) --work $(MBIST_WORK) mutants

mbist-faults-synth: $(SYNTH_DIR)/synth.v
	$(MBIST_RUN) --work $(SYNTH_DIR)/simchecks/mbist_faults --synth $< synth

# Routed netlist of the current LAYOUT
mbist-faults-final: $(BUILD_DIR)/final.odb
	$(MBIST_RUN) --work $(BUILD_DIR)/simchecks/mbist_faults --final $(BUILD_DIR)/final.v final

# The fault cases that make signoff runs on each layout: the derivative
# brings its own RTL and synthesized netlist
MBIST_SIGNOFF_TARGETS := mbist-faults-final \
                         $(if $(filter dropin sp,$(LAYOUT)),mbist-faults-synth) \
                         $(if $(filter sp,$(LAYOUT)),mbist-faults mbist-faults-verilator mbist-faults-collision \
                             mbist-faults-mutants)
