# ==============================================================================
# cts.tcl : clock trees, root delay, SRAM branches and repair
# ==============================================================================

source flow/common.tcl
source flow/clocks.tcl

load_stage place
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
source [setting PNR_SETTINGS_TCL]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tolerance [setting CLOCK_INSERTION_TOLERANCE]
set reports [file join [setting BUILD_DIR] reports]
file mkdir $reports

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# Register trees
# ------------------------------------------------------------------------------

# The SRAM clock pins leave the net while the trees are built, so that the
# builder balances the registers alone. They come back on branches of their
# own below.
set sram_pins  [sram_clock_pins]
set sram_clock [[lindex $sram_pins 0] getNet]
foreach iterm $sram_pins {
    $iterm disconnect
}

# The exchange registers leave it too, for a mirrored branch of their own
foreach inst [exchange_registers] {
    [$inst findITerm CLK] disconnect
}

estimate_parasitics -placement
clock_tree_synthesis \
    -sink_clustering_size [setting CTS_CLUSTER_SIZE] \
    -buf_list [setting CTS_BUFFERS] \
    {*}[setting CTS_TOOL_OPTIONS]

# Arrivals from here on are timed on global routes, which come within a few
# per cent of the extracted layout where placement estimates miss by 0.15 ns.
foreach {layer adjustment} [setting GRT_LAYER_ADJUSTMENTS] {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
# Gate tree
# ------------------------------------------------------------------------------

set gate_cells [build_gate_tree]

# ------------------------------------------------------------------------------
# Late registers
# ------------------------------------------------------------------------------

set sized_buffers [size_late_branches]

# ------------------------------------------------------------------------------
# SRAM branches
# ------------------------------------------------------------------------------

# The pins that face one channel form a group: S0 and S1, S2 and S3, and S4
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

set clock_name  [$sram_clock getName]
set sram_target [expr {[mean_arrival slow $clock_name {registers exchange}] - [setting SRAM_CLOCK_LEAD]}]

# Taps are nets of the plain buffer tree, which no clock gate drives
set taps {}
foreach net [lrange [tree_nets $sram_clock] 1 end] {
    set source [[net_driver $net] getInst]
    lappend taps [list $net $source [lindex [clock_arrival [get_pins "[$source getName]/X"] slow] 1]]
}

# Wires cannot cross an SRAM below Metal5, so a group's tap lies in its own
# channel, east of the column or north of it, from where the branch runs
# down the column's east side.
set column_east  0
set column_north 0
foreach iterm $sram_pins {
    set column_east  [expr {max($column_east, [[[$iterm getInst] getBBox] xMax])}]
    set column_north [expr {max($column_north, [[[$iterm getInst] getBBox] yMax])}]
}
set column_east  [expr {$column_east + round([setting MACRO_PLACE_HALO] * $dbu)}]
set column_north [expr {$column_north + round([setting MACRO_PLACE_HALO] * $dbu)}]
set half_channel [expr {round([setting SRAM_CHANNEL] * $dbu / 2)}]

# Each group gets a branch of its own: a buffer beside the tap, delay cells
# and a buffer beside the pins. Taps arrive at least the reserve ahead of
# the target; the nearest comes first, and one whose branch alone leaves
# less than the chain range for delay cells, which the later trims shorten
# or lengthen, is given up for the next.
set sram_cells {}
set index 0
foreach group $groups {
    set xs [lmap iterm $group { lindex [iterm_center $iterm] 0 }]
    set ys [lmap iterm $group { lindex [iterm_center $iterm] 1 }]
    set x [expr {round([mean $xs])}]
    set y [expr {round([mean $ys])}]
    set low  [expr {[tcl::mathfunc::min {*}$ys] - $half_channel}]
    set high [expr {[tcl::mathfunc::max {*}$ys] + $half_channel}]

    set candidates {}
    foreach entry $taps {
        lassign $entry net source arrival
        if {$arrival > $sram_target - [setting SRAM_BRANCH_RESERVE]} continue
        lassign [$source getLocation] tap_x tap_y
        if {$tap_x < $column_east && $tap_y < $column_north && ($tap_y < $low || $tap_y > $high)} continue
        lappend candidates [list [expr {abs($tap_x - $x) + abs($tap_y - $y)}] $net $source $arrival]
    }

    set master [[ord::get_db] findMaster [setting SRAM_CLOCK_BUFFER]]
    set buffer [odb::dbInst_create $block $master sram_clock_buffer_$index]
    set master [[ord::get_db] findMaster [setting SRAM_CLOCK_DRIVER]]
    set tap    [odb::dbInst_create $block $master sram_clock_tap_$index]
    on_routes {
        set leaf_net [odb::dbNet_create $block sram_clock_leaf_$index]
        set head_net [odb::dbNet_create $block sram_clock_head_$index]
        [$buffer findITerm X] connect $leaf_net
        [$buffer findITerm A] connect $head_net
        [$tap findITerm X] connect $head_net
        foreach iterm $group {
            $iterm connect $leaf_net
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        $tap setPlacementStatus PLACED
    }
    set pins [lmap iterm $group { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]

    set tap_net NULL
    set earliest {}
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance net source arrival
        if {![net_has_room $net]} continue
        on_routes {
            [$tap findITerm A] connect $net
            $tap setLocation {*}[$source getLocation]
        }
        set branch [mean_pin_arrival slow $pins]
        if {$branch <= $sram_target - [setting SRAM_CHAIN_RANGE]} {
            set tap_net $net
            break
        }
        if {![llength $earliest] || $branch < [lindex $earliest 0]} {
            set earliest [list $branch $candidate]
        }
        on_routes { [$tap findITerm A] disconnect }
    }

    # Where no tap leaves the whole range, the earliest one serves
    if {$tap_net eq "NULL" && [llength $earliest] && [lindex $earliest 0] <= $sram_target + $tolerance} {
        lassign [lindex $earliest 1] distance tap_net source arrival
        on_routes {
            [$tap findITerm A] connect $tap_net
            $tap setLocation {*}[$source getLocation]
        }
    }
    if {$tap_net eq "NULL"} {
        error "no net of the $clock_name tree can feed SRAM group $index"
    }
    puts [format "SRAM group %d taps %s at %.3f ns, %.0f um away" $index [$tap_net getName] $arrival \
        [expr {$distance / double($dbu)}]]

    lappend sram_cells $buffer $tap {*}[grow_delay_chain $head_net [setting ROOT_DELAY_CELLS] \
        [list mean_pin_arrival slow $pins] $sram_target $tolerance [microns [list $x $y]] \
        sram_clock_delay_$index]
    incr index
}

# ------------------------------------------------------------------------------
# Exchange branch
# ------------------------------------------------------------------------------

set exchange_cells [build_exchange_tree [mean_arrival slow $clock_name {registers}] $tolerance]

# ------------------------------------------------------------------------------
# Root delay
# ------------------------------------------------------------------------------

# The trees alone are shorter than the insertion delay that the chip balances
# to, so each clock port gets a chain of delay cells ahead of its tree. The
# chain ends in a buffer, which gives the tree's root a sharp edge, and the
# AXI clock's chain ends at the pixel clock's arrival, so that both domains
# stay edge-aligned at the registers.
set core_top [[$block getCoreArea] yMax]
set root_cells {}
set target [setting CLOCK_INSERTION]
foreach clock [list [setting PIXEL_CLOCK] [setting AXI_CLOCK]] {
    set port [$block findBTerm $clock]
    set box [[lindex [$port getBPins] 0] getBBox]
    set location [microns [list [expr {([$box xMin] + [$box xMax]) / 2}] $core_top]]
    on_routes {
        set driver [insert_buffer -buffer_cell [setting ROOT_BUFFER] -net [get_nets [[$port getNet] getName]] \
            -location $location -buffer_name ${clock}_root_buffer -net_name ${clock}_root]
    }
    lappend root_cells [$block findInst [$driver getName]]
    lappend root_cells {*}[grow_delay_chain [$port getNet] [setting ROOT_DELAY_CELLS] \
        [list mean_arrival slow $clock {registers exchange}] $target $tolerance \
        $location ${clock}_root_delay]
    set target [mean_arrival slow $clock {registers exchange}]
}

# ------------------------------------------------------------------------------
# Legal places
# ------------------------------------------------------------------------------

# Cells placed or sized by hand stay as they are through repair
set hand_cells [lsort -unique [concat $root_cells $sram_cells $exchange_cells $gate_cells $sized_buffers]]
set_dont_touch [lmap inst $hand_cells { get_cells [$inst getName] }]

# A full global route takes other ways than the edits' own, so the tree is
# trimmed once more on it.
detailed_placement
global_route -allow_congestion
estimate_parasitics -global_routing
trim_clock_tree
report_clock_sinks {slow fast} [file join $reports cts.tree_sinks.rpt]

# ------------------------------------------------------------------------------
# Repair behind the tree
# ------------------------------------------------------------------------------

# Port budgets follow the tree once it is built
set ::clock_tree_built 1
read_constraints
estimate_parasitics -global_routing

repair_timing -setup -setup_margin [setting SETUP_SLACK_MARGIN]
repair_timing -hold -hold_margin [setting HOLD_SLACK_MARGIN] {*}[setting HOLD_REPAIR_OPTIONS]
detailed_placement
check_placement

# ------------------------------------------------------------------------------
# Checks, reports and checkpoint
# ------------------------------------------------------------------------------

global_route -allow_congestion
estimate_parasitics -global_routing
report_clock_sinks {slow fast} [file join $reports cts.clock_sinks.rpt]
report_clock_skew -corner slow
report_clock_skew -corner fast
report_stage cts
save_stage cts
