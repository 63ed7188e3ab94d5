# ==============================================================================
# simchecks.mk : reset and scan simulations of the block
# ==============================================================================

BUILD_DIR ?= build/ventoux_mac
SIM_SEED  ?= 1

.PHONY: reset-xcheck scan-shift

# ------------------------------------------------------------------------------
# Four-state reset check, RTL and synthesized netlist
# ------------------------------------------------------------------------------

reset-xcheck: $(BUILD_DIR)/synth.v
	tools/reset_xcheck.sh --seed $(SIM_SEED) --netlist $< rtl netlist

# ------------------------------------------------------------------------------
# Shift through every chain of the latest stitched layout
# ------------------------------------------------------------------------------

scan-shift: $(BUILD_DIR)/place.odb
	tools/scan_shift.sh --seed $(SIM_SEED)
