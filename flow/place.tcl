# ==============================================================================
# place.tcl : placement, scan stitching and design repair
# ==============================================================================

source flow/common.tcl
source flow/ties.tcl
source flow/scan_stitch.tcl
source flow/clocks.tcl
source flow/spares.tcl

load_stage floorplan
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]

# ------------------------------------------------------------------------------
# First global placement
# ------------------------------------------------------------------------------

place_exchange_registers
global_placement -density [setting PLACE_DENSITY]

# ------------------------------------------------------------------------------
# Revision cells, clocked spares, scan chains and tie cells by place
# ------------------------------------------------------------------------------

place_revision_cells
add_clocked_spares
stitch_scan_chains
regroup_tie_loads

# ------------------------------------------------------------------------------
# Channel cells with loads outside the channel
# ------------------------------------------------------------------------------

# Placement reads the SRAMs between two channels as open ground, so a cell
# deep in one channel that drives a load in another or beyond the column
# leaves a net that runs the channel's length twice round the SRAMs, and
# repair buffers it on the straight line over them. Such a cell goes to the
# mouth of its channel, into its last MOUTH_DEPTH um in the order that it
# had, and stays there through timing-driven placement, which arranges the
# rest round it. Capture registers of the SRAM outputs and the buffers
# between, tie cells and clock gates stay where they are.
proc sram_driven {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return 0 }
        set master [[$driver getInst] getMaster]
        if {[$master isBlock]} { return 1 }
        if {![regexp {^sg13g2_(buf|inv)_} [$master getName]]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

set block [ord::get_db_block]
set geometry [column_geometry]
set mouth [dict get $geometry east]
set core_west [[$block getCoreArea] xMin]
set depth [expr {round([setting MOUTH_DEPTH] * [$block getDbUnitsPerMicron])}]
set ties [dict keys [tie_masters]]
set mouth_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] ne "PLACED" || [$master isBlock] || [$master getName] in $ties} continue
    if {[regexp {^sg13g2_(slgcp|lgcp)_} [$master getName]]} continue
    lassign [inst_center $inst] x y
    set region [column_region $geometry $x $y]
    if {![string match channel* $region]} continue

    set keep 0
    set outside 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} {
            if {[sram_driven $net]} { set keep 1 }
            continue
        }
        if {[llength [$net getBTerms]]} { set outside 1 }
        foreach other [$net getITerms] {
            if {$other eq $iterm} continue
            if {[[$other getMTerm] getSigType] eq "CLOCK"} { set keep 1 }
            set box [$other getBBox]
            set load_region [column_region $geometry \
                [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {$load_region ne $region} { set outside 1 }
        }
    }
    if {$keep || !$outside} continue

    set channel [lindex [dict get $geometry channels] [string range $region 7 end]]
    lassign $channel channel_bottom channel_top
    lassign [$inst getLocation] left low
    set deep [expr {max(0, $mouth - $left) * $depth / double($mouth - $core_west)}]
    $inst setLocation [expr {round($mouth - [$master getWidth] - $deep)}] \
        [expr {min(max($low, $channel_bottom), $channel_top - [$master getHeight])}]
    $inst setPlacementStatus FIRM
    lappend mouth_cells $inst
}
puts "Channel cells: [llength $mouth_cells] moved to their channel's mouth"

# ------------------------------------------------------------------------------
# Timing-driven placement and repair
# ------------------------------------------------------------------------------

buffer_ports
global_placement -timing_driven -incremental -density [setting PLACE_DENSITY]
foreach inst $mouth_cells {
    $inst setPlacementStatus PLACED
}

# A port buffer that placement pulls towards a far load leaves a long wire
# on the port's own net, which the Liberty view can only show as a pin
# capacitance. A scan input's buffer 1.2 mm from its pin put that port's
# arcs 3.4% off the routed block, so each port buffer beyond the distance
# goes back beside its pin.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set limit [expr {round([setting PORT_BUFFER_DISTANCE] * [$block getDbUnitsPerMicron])}]
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} continue
        lassign [$inst getLocation] x y
        if {abs($x - $pin_x) + abs($y - $pin_y) <= $limit} continue
        set master [$inst getMaster]
        $inst setLocation \
            [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$master getWidth])}] \
            [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
        incr moved
    }
}
puts "Port buffers: $moved moved back beside their pins"

# ------------------------------------------------------------------------------
# Scan chains and tie groups on legal places
# ------------------------------------------------------------------------------

# Global placement leaves some registers over the SRAMs, and legalization
# takes them to either side, so chains stitched on the first placement had
# hops round the column. Both are redone once every cell has a row.
detailed_placement
stitch_scan_chains
regroup_tie_loads

# ------------------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------------------

# Placed once the logic has its places, as FIRM cells that legalization
# works round and no later stage moves
add_spare_groups

estimate_parasitics -placement
repair_design
detailed_placement
global_connect

# ------------------------------------------------------------------------------
# Checks, reports and checkpoint
# ------------------------------------------------------------------------------

check_placement
foreach net {VDD VSS} {
    check_power_grid -net $net
}

estimate_parasitics -placement
set unconstrained [file join [setting BUILD_DIR] reports place.unconstrained.rpt]
file mkdir [file dirname $unconstrained]
check_setup -verbose -unconstrained_endpoints > $unconstrained
if {[file size $unconstrained]} {
    error "unconstrained endpoints, listed in $unconstrained"
}

report_stage place
save_stage place
