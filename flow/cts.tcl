# ==============================================================================
# cts.tcl : clock trees, root delay, SRAM branch and repair
# ==============================================================================

source flow/common.tcl
source flow/clocks.tcl

load_stage place
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
source [setting PNR_SETTINGS_TCL]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tolerance [setting CLOCK_INSERTION_TOLERANCE]

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc microns {point} {
    return [lmap value $point { expr {$value / double($::dbu)} }]
}

# ------------------------------------------------------------------------------
# Register trees
# ------------------------------------------------------------------------------

# The SRAM clock pins leave the net while the trees are built, so that the
# builder balances the registers alone. They come back on a branch of their
# own below.
set sram_pins  [sram_clock_pins]
set sram_clock [[lindex $sram_pins 0] getNet]
foreach iterm $sram_pins {
    $iterm disconnect
}

estimate_parasitics -placement
clock_tree_synthesis \
    -sink_clustering_size [setting CTS_CLUSTER_SIZE] \
    -buf_list [setting CTS_BUFFERS] \
    {*}[setting CTS_TOOL_OPTIONS]

# ------------------------------------------------------------------------------
# SRAM branch
# ------------------------------------------------------------------------------

# The pins that face one channel share a buffer: S0 and S1, S2 and S3, and S4
# alone. Groups split where the pins lie more than an SRAM height apart.
set sram_height [[[[lindex $sram_pins 0] getInst] getMaster] getHeight]
set by_height [lsort -integer -index 0 [lmap iterm $sram_pins { list [lindex [iterm_center $iterm] 1] $iterm }]]
set groups {}
set group {}
set last {}
foreach pair $by_height {
    lassign $pair y iterm
    if {$last ne "" && $y - $last > $sram_height} {
        lappend groups $group
        set group {}
    }
    lappend group $iterm
    set last $y
}
lappend groups $group

set clock_name [$sram_clock getName]
set sram_buffers {}
set index 0
foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap iterm $group { lindex [iterm_center $iterm] 0 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap iterm $group { lindex [iterm_center $iterm] 1 }]] / [llength $group]}]
    set net [odb::dbNet_create $block sram_clock_leaf_$index]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [setting SRAM_CLOCK_BUFFER]] sram_clock_buffer_$index]
    [$buffer findITerm X] connect $net
    foreach iterm $group {
        $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend sram_buffers $buffer
    incr index
}

# One driver at the middle of the column feeds the channel buffers
set ys [lmap buffer $sram_buffers { lindex [$buffer getLocation] 1 }]
set xs [lmap buffer $sram_buffers { lindex [$buffer getLocation] 0 }]
set column_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set column_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
set driver_net [odb::dbNet_create $block sram_clock_trunk]
set driver [odb::dbInst_create $block [[ord::get_db] findMaster [setting SRAM_CLOCK_DRIVER]] sram_clock_driver]
[$driver findITerm X] connect $driver_net
foreach buffer $sram_buffers {
    [$buffer findITerm A] connect $driver_net
}
$driver setLocation $column_x $column_y
$driver setPlacementStatus PLACED

estimate_parasitics -placement
set register_mean [mean_arrival slow $clock_name {registers exchange}]
set sram_target [expr {$register_mean - [setting SRAM_CLOCK_LEAD]}]

# The branch taps the nearest net of the plain buffer tree that arrives early
# enough and has room for one more load. Taps behind a clock gate are never
# considered, since the SRAM clocks are not gated.
set tree_nets [list $sram_clock]
set candidates {}
for {set i 0} {$i < [llength $tree_nets]} {incr i} {
    set net [lindex $tree_nets $i]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] getName] ni [setting CTS_BUFFERS]} continue
        lappend tree_nets [[$inst findITerm X] getNet]
    }
    set source [net_driver $net]
    if {$source eq "NULL" || [llength [$net getITerms]] > [setting CTS_CLUSTER_SIZE]} continue
    set arrival [clock_arrival [get_pins "[[$source getInst] getName]/X"] slow]
    if {[lindex $arrival 1] > $sram_target - [setting SRAM_BRANCH_RESERVE]} continue
    lassign [[$source getInst] getLocation] x y
    lappend candidates [list [expr {abs($x - $column_x) + abs($y - $column_y)}] $net $source]
}
if {![llength $candidates]} {
    error "no net of the $clock_name tree can feed the SRAM branch"
}
lassign [lindex [lsort -integer -index 0 $candidates] 0] distance tap_net tap_source
puts "SRAM branch taps [$tap_net getName], [format %.0f [expr {$distance / double($dbu)}]] um from the column"

set head_net [odb::dbNet_create $block sram_clock_head]
set tap [odb::dbInst_create $block [[ord::get_db] findMaster [setting SRAM_CLOCK_DRIVER]] sram_clock_tap]
[$tap findITerm A] connect $tap_net
[$tap findITerm X] connect $head_net
[$driver findITerm A] connect $head_net
$tap setLocation {*}[[$tap_source getInst] getLocation]
$tap setPlacementStatus PLACED

set sram_chain [grow_delay_chain $head_net [setting ROOT_DELAY_CELLS] \
    [list mean_arrival slow $clock_name sram] $sram_target $tolerance \
    [microns [list $column_x $column_y]] sram_clock_delay]

# ------------------------------------------------------------------------------
# Root delay
# ------------------------------------------------------------------------------

# The trees alone are shorter than the insertion delay that the chip balances
# to, so each clock port gets a chain of delay cells before its tree. The AXI
# clock's chain ends at the pixel clock's arrival, so that both domains stay
# edge-aligned at the registers.
set core_top [[$block getCoreArea] yMax]
set root_cells {}
set target [setting CLOCK_INSERTION]
foreach clock [list [setting PIXEL_CLOCK] [setting AXI_CLOCK]] {
    set port [$block findBTerm $clock]
    set box [[lindex [$port getBPins] 0] getBBox]
    set location [microns [list [expr {([$box xMin] + [$box xMax]) / 2}] $core_top]]
    lappend root_cells {*}[grow_delay_chain [$port getNet] [setting ROOT_DELAY_CELLS] \
        [list mean_arrival slow $clock {registers exchange}] $target $tolerance \
        $location ${clock}_root_delay]
    set target [mean_arrival slow $clock {registers exchange}]
}

# Cells placed by hand stay as they are through repair
set hand_cells [concat $root_cells $sram_chain $sram_buffers [list $driver $tap]]
set_dont_touch [lmap inst $hand_cells { get_cells [$inst getName] }]

detailed_placement
estimate_parasitics -placement
file mkdir [file join [setting BUILD_DIR] reports]
report_clock_sinks {slow fast} [file join [setting BUILD_DIR] reports cts.tree_sinks.rpt]

# ------------------------------------------------------------------------------
# Repair behind the tree
# ------------------------------------------------------------------------------

# Port budgets follow the tree once it is built
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

repair_timing -setup -setup_margin [setting SETUP_SLACK_MARGIN]
repair_timing -hold -hold_margin [setting HOLD_SLACK_MARGIN]
detailed_placement
check_placement

# ------------------------------------------------------------------------------
# Checks, reports and checkpoint
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_sinks {slow fast} [file join [setting BUILD_DIR] reports cts.clock_sinks.rpt]
report_clock_skew -corner slow
report_clock_skew -corner fast
report_stage cts
save_stage cts
