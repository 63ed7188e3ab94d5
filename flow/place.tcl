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
# Timing-driven placement and repair
# ------------------------------------------------------------------------------

buffer_ports
global_placement -timing_driven -incremental -density [setting PLACE_DENSITY]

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
