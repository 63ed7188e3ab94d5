# ==============================================================================
# simchecks.mk : reset and scan simulations of the block
# ==============================================================================

BUILD_DIR   ?= build/ventoux_mac
SIM_SEED    ?= 1
XCHECK_WORK ?= $(BUILD_DIR)/simchecks/reset_xcheck

.PHONY: reset-xcheck reset-xcheck-final reset-xcheck-selftest scan-shift reset-cases \
        reset-cases-verilator mutant-tests mbist-faults mbist-faults-selftest mbist-faults-synth \
        mbist-faults-final mbist-faults-verilator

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

mbist-faults:
	tools/mbist_faults.sh --seed $(SIM_SEED) --work build/simchecks/mbist_faults rtl

# The RTL cases in Verilator, as sign-off runs benches, from a random start
mbist-faults-verilator:
	tools/mbist_faults.sh --verilator --seed $(SIM_SEED) --work build/simchecks/mbist_faults_verilator rtl

# A run told to expect a wrong FIRST_ADDRESS, which must fail
mbist-faults-selftest:
	tools/mbist_faults.sh --seed $(SIM_SEED) --work build/simchecks/mbist_faults selftest

mbist-faults-synth: $(SYNTH_DIR)/synth.v
	tools/mbist_faults.sh --seed $(SIM_SEED) --work $(SYNTH_DIR)/simchecks/mbist_faults --synth $< synth

# Routed netlist of the current LAYOUT
mbist-faults-final: $(BUILD_DIR)/final.odb
	tools/mbist_faults.sh --seed $(SIM_SEED) --work $(BUILD_DIR)/simchecks/mbist_faults \
	    --final $(BUILD_DIR)/final.v final
