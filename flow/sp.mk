# ==============================================================================
# sp.mk : settings of the single-port derivative (sections 12.8, 12.9)
# ==============================================================================

# Read after the drop-in layout's settings, over which these stand. The
# derivative has its own netlist, from design_sp.json, with the clocks,
# constraints and pins of the drop-in layout.

# ------------------------------------------------------------------------------
# Line-buffer SRAM
# ------------------------------------------------------------------------------

export SRAM_MASTER          := RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM                        := $(SRAM_MASTER)
export SRAM_CLOCK_PINS      := A_CLK
export MACRO_LEF_FILES      := $(KIT_DIR)/sg13g2_sram/lef/$(SRAM).lef
export MACRO_LIB_FILES      := $(KIT_DIR)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
export MACRO_FAST_LIB_FILES := $(KIT_DIR)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
export MACRO_TYP_LIB_FILES  := $(KIT_DIR)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
export GDS_FILES            := $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                               $(KIT_DIR)/sg13g2_sram/gds/$(SRAM).gds

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# 53% starting utilization of the derivative's first netlist (53.1%),
# height 1.25 times the width, the drop-in layout's margins; frozen with
# the derivative's RTL at 1170.24 x 1462.80 um
export CORE_UTILIZATION     := 53
export DIE_WIDTH            := 1170.24

# Six macros in one column, three channels of two facing macros each
export SRAM_ORIENTATIONS    := R0 MX R0 MX R0 MX
export SRAM_CHANNEL         := 68.04
export NORTH_BAND_SHARE     := 0.24

# Groups that the tile grid of SPARE_REACH leaves on this floorplan
export SPARE_GROUPS         := 52

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# Repair puts some buffers of the shared write data and addresses into the
# west end of another channel than their loads' (16 inputs of S4 and S5
# from channel 2 in the first build), and their wires run round the
# column's east edge. Every such net over 0.30 ns at slow is buffered at the
# column's east edge, as in the compact layout: 72 routed nets over 800 um
# became 37, and those over twice their pins' span 38 became 9.
export SRAM_ROUND_SLEW      := 0.30

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# The derivative's own cases, with its self-test cycle count
POWER_CASES                 := tests/cases_sp
