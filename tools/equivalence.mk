# ==============================================================================
# equivalence.mk : equivalence of the flow's netlists to the RTL
# ==============================================================================

EQUIV_STAGE        ?= place
EQUIV_NETLIST      ?= $(BUILD_DIR)/$(EQUIV_STAGE).odb
EQUIV_WALL_S       ?= 900
EQUIV_DESIGN       ?= $(DESIGN_FILE)

# Scan is held off and its outputs are left out, since the RTL ties them low.
EQUIV_OPTIONS       = --clock $(PIXEL_CLOCK) --clock $(AXI_CLOCK) \
                      --constant $(SCAN_ENABLE)=0 --constant test_mode=0 \
                      --remove-port scan_out --design $(EQUIV_DESIGN) \
                      --stages $(SYNTH_DIR)/synth/stages \
                      --work $(BUILD_DIR)/equivalence \
                      --wall $(EQUIV_WALL_S) --threads $(NUM_THREADS)

.PHONY: equivalence equivalence-synth mutant-proofs

# ------------------------------------------------------------------------------
# Last layout netlist against the RTL
# ------------------------------------------------------------------------------

equivalence: $(EQUIV_NETLIST) $(SYNTH_DIR)/synth.v
	tools/equivalence.sh $(EQUIV_OPTIONS) $(EQUIV_NETLIST)

# ------------------------------------------------------------------------------
# Synthesized netlist against the RTL
# ------------------------------------------------------------------------------

equivalence-synth: $(SYNTH_DIR)/synth.v
	tools/equivalence.sh $(EQUIV_OPTIONS) $<

# ------------------------------------------------------------------------------
# Mutant survivors that no output shows, proved on their units
# ------------------------------------------------------------------------------

mutant-proofs:
	tools/mutant_proofs.sh $(BUILD_DIR)/mutant_proofs
