# ==============================================================================
# place.tcl : placement, scan stitching and design repair
# ==============================================================================

source flow/common.tcl
source flow/ties.tcl
source flow/scan_stitch.tcl

load_stage floorplan
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]

# ------------------------------------------------------------------------------
# First global placement
# ------------------------------------------------------------------------------

global_placement -density [setting PLACE_DENSITY]

# ------------------------------------------------------------------------------
# Scan chains and tie cells by place
# ------------------------------------------------------------------------------

stitch_scan_chains
regroup_tie_loads

# ------------------------------------------------------------------------------
# Timing-driven placement and repair
# ------------------------------------------------------------------------------

buffer_ports
global_placement -timing_driven -incremental -density [setting PLACE_DENSITY]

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
