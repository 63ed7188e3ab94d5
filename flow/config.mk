# ==============================================================================
# config.mk : settings of the layout flow, by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export DESIGN_TOP        := ventoux_mac
export SDC_FILE          := constraints/ventoux_mac.func.sdc
export SDC_HELPER_DIR    := /opt/signoff

# Functional clock periods, as design.json gives them to the testbench; the
# own checks that build their clocks without the SDC take them from here
CLOCK_PERIOD             = $(shell python3 -c 'import json, sys; print([c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == sys.argv[1]][0])' $(1))
export CLK_PERIOD_NS     := $(call CLOCK_PERIOD,clk)
export ACLK_PERIOD_NS    := $(call CLOCK_PERIOD,aclk)

# ------------------------------------------------------------------------------
# Platform
# ------------------------------------------------------------------------------

export PLATFORM          := ihp-sg13g2
export PLATFORM_DIR      ?= $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_DIR                  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
export SRAM_MASTER       := RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM                     := $(SRAM_MASTER)
export SRAM_CLOCK_PINS   := A_CLK B_CLK

# Cells and technology as the platform gives them, which sign-off reads too;
# the two-port SRAM comes from the kit.
export TECH_LEF          := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF            := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export MACRO_LEF_FILES   := $(KIT_DIR)/sg13g2_sram/lef/$(SRAM).lef
export LIB_FILES         := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIB_FILES    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export TYP_LIB_FILES     := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export MACRO_LIB_FILES   := $(KIT_DIR)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
export MACRO_FAST_LIB_FILES := $(KIT_DIR)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
export MACRO_TYP_LIB_FILES  := $(KIT_DIR)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
export SETRC_FILE        := $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES         := $(PLATFORM_DIR)/rcx_patterns.rules

# Scan flops come in after synthesis, the clock gate only where the RTL names
# it, and sg13g2_dfrbp_2 is left out as in the platform's own list. Pads stay
# barred, should a pad library ever be read beside the cells.
export DONT_USE_CELLS    := sg13g2_sdf* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_dfrbp_2 \
                            sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* \
                            sg13g2_dlhq_* sg13g2_dlhr_* sg13g2_dlhrq_* sg13g2_dllr_* sg13g2_dllrq_* \
                            sg13g2_ebufn_* sg13g2_einvn_* sg13g2_IOPad*
export TIEHI_CELL_AND_PORT := sg13g2_tiehi L_HI
export TIELO_CELL_AND_PORT := sg13g2_tielo L_LO
export CLOCK_GATE_CELL   := sg13g2_slgcp_1

# Slow corner for setup, fast corner for hold
export CORNERS           := slow fast

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SYNTH_EFFORT      := high

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

export CORE_UTILIZATION  := 53
export DIE_ASPECT_RATIO  := 1.25
# Frozen with the RTL at commit f97cb95: 53.0% of that netlist, 1279.68 x 1599.60 um
export DIE_WIDTH         := 1279.68
export CORE_MARGIN       := 10.08 11.34
export PLACE_SITE        := CoreSite

# North band share of the core height, above the SRAM column
export NORTH_BAND_SHARE  := 0.30
# SRAMs of the column from the top, by orientation
export SRAM_ORIENTATIONS := R0 MX R0 MX R0
export SRAM_CHANNEL      := 75.6
export SRAM_BACK_GAP     := 7.56
export MACRO_PLACE_HALO  := 5.04

# Largest number of loads on one tie cell
export TIE_MAX_FANOUT    := 8

# Pin pitches in routing tracks
export PIN_TRACKS_NORTH  := 8
export PIN_TRACKS_SOUTH  := 8
export PIN_TRACKS_SIDE   := 4

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

export PDN_TCL           := flow/pdn.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY     := 0.60
# Largest transition of data nets at the slow corner, in ns, held by every
# repair from placement on; the Liberty allows 2.51
export DATA_MAX_TRANSITION  := 0.60
# Each AXI input path, with setup, uncertainty and derates, ends within this
# many ns of the clock's mean arrival, in the layout stages only. With the
# 7.3 ns budget alone the address paths came out as long as the insertion
# delay (2.45 ns), and their setup arcs lay within 10 ps of zero, where the
# model writer's error of up to 2 ps exceeds 3% (run 019). Built this short,
# they lie about 0.2 ns below zero at every corner.
export AXI_INPUT_PATH       := 2.9
# Farthest a port buffer may sit from its pin, in um. A Liberty view carries
# the port's own net only as a pin capacitance, and a 165 um net put the
# fast setup arc of s_axi_araddr[6] 2.1 ps (7%) off the block at 29 ps.
export PORT_BUFFER_DISTANCE := 40
# The exchange registers stand in two columns this far inside the core's
# west and east edges, which leaves room for the port buffers and the
# antenna diodes beside the pins
export EXCHANGE_EDGE_GAP    := 12

# Metal-revision tie pairs and read gates, kept cell for cell
export REVISION_CELLS    := u_register_file.u_revision_*

# Spare groups: every point of the standard-cell area lies within the reach
# of a group's centre. Each group holds these masters and counts, its tie
# cells aside.
export SPARE_REACH       := 150
# Groups that the tile grid of that reach leaves on this floorplan, held by
# the floorplan check (specification section 12.5)
export SPARE_GROUPS      := 55
export SPARE_CELLS       := sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_a21oi_1 1 \
                            sg13g2_o21ai_1 1 sg13g2_mux2_1 1 sg13g2_buf_4 2 sg13g2_sdfrbpq_1 1 \
                            sg13g2_antennanp 2
# Clocked spare flops: clock, the instances they stand beside, count
export SPARE_FLOP        := sg13g2_sdfrbpq_1
export CLOCKED_SPARES    := aclk u_register_file 2 clk u_pixel_input.u_line_timing 2

# Scan chains: 0 to 6 on the pixel clock, 7 on the AXI clock
export PIXEL_CLOCK       := clk
export AXI_CLOCK         := aclk
export SCAN_ENABLE       := scan_en
export RESET_PORTS       := rst_n aresetn
export SCAN_CHAINS_PIXEL := 7
export SCAN_CHAINS_AXI   := 1

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER := Metal1
export MAX_ROUTING_LAYER := Metal5
