# ==============================================================================
# backend.config.mk : settings of clock tree, routing and hand-off
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# A buf_2 on a 400 um branch into the SRAM column came out 0.1 ns later on
# the extracted wires than on the global routes
export CTS_BUFFERS               := sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_CLUSTER_SIZE          := 8
export CTS_MAX_SKEW              := 0.15

# Mean register arrival at the slow corner, on global routes at the tree
# and on the extracted wires of the routed block. There the SRAM pins,
# 0.20 ns ahead, and the latest registers end at least 0.05 ns inside the
# 2.2 to 2.7 ns window. Global routes count more vias than the router
# makes, so with the LEF's 20 ohms a cut they read the tree 0.02 to 0.06 ns
# late. The tree aims above the routed mean, because the routed trim can
# shorten a root chain by swaps but not lengthen it much.
export CLOCK_INSERTION           := 2.56
export CLOCK_INSERTION_ROUTED    := 2.50
export CLOCK_INSERTION_TOLERANCE := 0.025
# Latest register arrival kept within this of the clock's mean
export CLOCK_SPREAD              := 0.06

# Delay cells of the root and SRAM chains, longest first, and the buffer
# that ends a root chain. Chains of the shorter cells can be trimmed in
# steps of 0.1 ns.
export ROOT_DELAY_CELLS          := sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2
export ROOT_BUFFER               := sg13g2_buf_8
# Sizes of the root and SRAM branch buffers for the last few picoseconds
export CLOCK_TRIM_BUFFERS        := sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16

# Buffers between the root gate and the gates below it: one beside the root
# gate and one for each group of gates
export GATE_TREE_TRUNK_BUFFER    := sg13g2_buf_8
export GATE_TREE_GROUP_BUFFER    := sg13g2_buf_8
# Trunk buffers beside the root gate for the gates that come late behind
# their group buffer; the first one drives the group buffers too
export GATE_TREE_TRUNKS          := 1
# A gate still late behind its delay cells keeps them (lift), or takes them
# out before the block is routed and then moves onto a trunk (chains)
export GATE_LATE_REPAIR          := lift
# Delay cells behind the gates, longest first. The buffers give the short
# steps for the trims, since a buf_2 driving the deep tree of a gate can add
# 0.1 ns.
export GATE_DELAY_CELLS          := sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_4 \
                                    sg13g2_buf_8

# SRAM clock pins run ahead of the registers, on branches that tap the tree
# at a net arriving at least the reserve before them, and hold at least the
# chain range in delay cells
export SRAM_CLOCK_LEAD           := 0.20
export SRAM_BRANCH_RESERVE       := 0.30
export SRAM_CHAIN_RANGE          := 0.15
export SRAM_CLOCK_DRIVER         := sg13g2_buf_8
export SRAM_CLOCK_BUFFER         := sg13g2_buf_4

# Exchange registers on their mirrored branch: leaves of three rows, cells
# stepping inwards from the registers' inner edge
export EXCHANGE_REGISTERS        := u_edge_exchange.xw_out_q* u_edge_exchange.xe_out_q* \
                                    u_edge_exchange.xw_in_q* u_edge_exchange.xe_in_q*
export EXCHANGE_SKEW             := 0.030
export EXCHANGE_LEAF_ROWS        := 3
export EXCHANGE_TREE_STEP        := 12
export EXCHANGE_LEAF_BUFFER      := sg13g2_buf_4
export EXCHANGE_MID_BUFFER       := sg13g2_buf_8
export EXCHANGE_TRUNK_BUFFER     := sg13g2_buf_16
# Layers of the branch, trunk and side nets, and the length by which twin
# nets of the two halves may differ, in um
export EXCHANGE_TRUNK_LAYERS     := Metal4-Metal5
export EXCHANGE_MATCH_TOLERANCE  := 2

# Repair behind the tree; the hold margin covers the SRAM inputs
export SETUP_SLACK_MARGIN        := 0.0
export HOLD_SLACK_MARGIN         := 0.10

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Share of each layer's tracks that global routing leaves free
export GRT_LAYER_ADJUSTMENTS     := Metal1 0.80 Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15
# Share of the slew and load limits, in percent, that repair on global
# routes keeps in hand for extraction
export DESIGN_REPAIR_MARGIN      := 25

# Worst slack at global route from which detailed routing starts
export GRT_SETUP_LIMIT           := -0.05
export GRT_HOLD_LIMIT            := -0.02

export ANTENNA_DIODE             := sg13g2_antennanp
export EXCHANGE_INPUTS           := x[we]_in*
export ANTENNA_MARGIN            := 10
export FILL_CELLS                := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
# Buffer of the nets that the ECO leads round the SRAM column, and the
# load transition at slow above which such a net is buffered
export SRAM_ROUND_BUFFER         := sg13g2_buf_4
export SRAM_ROUND_SLEW           := 0.60

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------

export KLAYOUT_TECH_FILE         := $(PLATFORM_DIR)/sg13g2.lyt
export GDS_FILES                 := $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                                    $(KIT_DIR)/sg13g2_sram/gds/$(SRAM).gds

# Capacitance of each corner's parasitics against the extraction rules
export SPEF_CORNERS              := slow 1.12 typical 1.00 fast 0.88

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

export VIEW_CORNERS              := slow typical fast

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# Margin on the slew and load limits, in percent, for the repair on the
# routed and extracted wires
export ECO_REPAIR_MARGIN         := 5
# Drivers of loads that the transition report's timer reads over the data
# limit, less the margin above, are sized in rounds on the routed block:
# the number of rounds, that timer, and the neighbours that a sized driver
# may push along its row
export ECO_SLEW_ROUNDS           := 3
export SLEW_TIMER                := sta -no_init -no_splash -exit -threads 4
export ECO_SHIFT_CELLS           := 40
# Buffer beside a slow load's driver that has no larger size
export SLEW_BUFFER               := sg13g2_buf_4

# Setup slack that the ECO repair leaves on the extracted wires, in ns
export ECO_SETUP_MARGIN          := 0.30
# Hold slack at the fast corner that the ECO repair leaves on the extracted
# wires, in ns. Sign-off's extraction reads some paths up to 20 ps below the
# flow's, the SRAM input pins among them, so the margin stands 0.025 ns
# above the 0.1 ns required.
export ECO_HOLD_MARGIN           := 0.125
