# ==============================================================================
# compact.mk : settings of the compact layout (specification section 12.7)
# ==============================================================================

# Read after the drop-in layout's settings, over which these stand. The cell,
# its netlist, clocks, constraints and pins are those of the drop-in layout.

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# 70% starting utilization of release 1.4's netlist, height 1.25 times the
# width, the drop-in layout's margins. The outline is that which the netlist
# gives at 70% (70.1%), frozen: 1124.16 x 1405.20 um.
export CORE_UTILIZATION  := 70
export DIE_WIDTH         := 1124.16

# The two bands share the 517 um of core height that the SRAM column leaves,
# so that each is filled alike by release 1.4's logic: the north band's
# 282,000 um2 and the south band's 103,000 um2 at 69.5% and 67.1% of their
# rows
export NORTH_BAND_SHARE  := 0.27

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The rows outside the SRAM halos fill to 59% at the floorplan and about 66%
# at the end (release 1.4's cells); the target stands above that final fill,
# so that each band keeps its units
export PLACE_DENSITY     := 0.72

# Groups that the tile grid of SPARE_REACH leaves on this floorplan: 6 x 8
# tiles, six of them over the SRAM column without free rows
export SPARE_GROUPS      := 42

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Five gates came late behind their group buffers on the first compact
# layout, and the first trunk takes four: the window gate's registers stayed
# 0.24 ns late and reached 2.77 ns
export GATE_TREE_TRUNKS  := 2

# On the layout with two trunks, the burst and pad gates of the southern
# group came late while they held delay cells, and their registers reached
# 2.68 ns, 0.02 ns inside the window
export GATE_LATE_REPAIR  := chains

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# Nets between the west ends of the two channels run round the SRAM column
# more often here, and scan hops among them reached 0.79 ns at slow on the
# extracted wires, against 0.60 ns; every such net over 0.30 ns by the
# flow's timer is buffered at the column's east edge
export SRAM_ROUND_SLEW   := 0.30
