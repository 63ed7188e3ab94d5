# ==============================================================================
# route.tcl : global route, antennas, fill and detailed route
# ==============================================================================

source flow/common.tcl
source flow/clocks.tcl

set ::clock_tree_built 1
load_stage cts
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
source [setting PNR_SETTINGS_TCL]
match_exchange_routes

set reports [file join [setting BUILD_DIR] reports]
file mkdir $reports

# ------------------------------------------------------------------------------
# Exchange input diodes
# ------------------------------------------------------------------------------

# Once two instances abut, a neighbour's exchange output joins the input on
# Metal3, while its own driver may come in only on Metal4 or Metal5. The
# input gate then collects that wire's charge with no diffusion on the net,
# which the block's own antenna check never sees. Each exchange input gets
# a diode beside its pin.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster [setting ANTENNA_DIODE]]
set core [$block getCoreArea]
set index 0
foreach bterm [$block getBTerms] {
    if {![string match [setting EXCHANGE_INPUTS] [$bterm getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$diode getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$diode getHeight])}]
    set inst [odb::dbInst_create $block $diode exchange_diode_$index]
    [$inst findITerm A] connect [$bterm getNet]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr index
}
puts "Exchange inputs: $index diodes"
detailed_placement
global_connect

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Metal2 and Metal3 carry most pin access, so global routing leaves them
# more room than the upper layers; the router then finishes far sooner.
# Without -allow_congestion, a global route left with overflow stops here.
foreach {layer adjustment} [setting GRT_LAYER_ADJUSTMENTS] {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file [file join $reports route.congestion.rpt] -verbose
estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Long nets out of the SRAM channels break slew and load limits once
# extracted, so design repair keeps a margin on both.
global_route -start_incremental
repair_design -slew_margin [setting DESIGN_REPAIR_MARGIN] -cap_margin [setting DESIGN_REPAIR_MARGIN]
repair_timing -setup -setup_margin [setting SETUP_SLACK_MARGIN]
repair_timing -hold -hold_margin [setting HOLD_SLACK_MARGIN] {*}[setting HOLD_REPAIR_OPTIONS]
detailed_placement
global_route -end_incremental -congestion_report_file [file join $reports route.congestion.rpt]

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

global_route -start_incremental
repair_antennas [setting ANTENNA_DIODE] -ratio_margin [setting ANTENNA_MARGIN]
detailed_placement
global_route -end_incremental -congestion_report_file [file join $reports route.congestion.rpt]
check_antennas -report_file [file join $reports route.global_antennas.rpt]

# ------------------------------------------------------------------------------
# Clock trim
# ------------------------------------------------------------------------------

# A fresh global route, the repairs and the antenna cells move the clock
# nets, so the tree is brought back to its targets last, on the routes that
# detailed routing follows.
trim_clock_tree

# The trim moves clock arrivals after the hold repair above. Endpoints that
# it left below the hold margin, such as a scan shift path between two gated
# branches, are repaired again on the trimmed tree.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin [setting HOLD_SLACK_MARGIN] {*}[setting HOLD_REPAIR_OPTIONS]
detailed_placement
global_route -end_incremental -congestion_report_file [file join $reports route.congestion.rpt]

# ------------------------------------------------------------------------------
# Judgement at global route
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_clock_sinks {slow fast} [file join $reports route.global_clock_sinks.rpt]
report_stage route_global

# Detailed routing takes most of the run, so it starts only from a global
# route that meets timing within the limits below.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "Global route: worst setup slack %.3f ns, worst hold slack %.3f ns" $setup_slack $hold_slack]
if {$setup_slack < [setting GRT_SETUP_LIMIT] || $hold_slack < [setting GRT_HOLD_LIMIT]} {
    write_db [stage_file route_global odb]
    error "timing at global route is too far from met for detailed routing"
}

# ------------------------------------------------------------------------------
# Fill and detailed route
# ------------------------------------------------------------------------------

# Fill cells alone, without decap cells, which break the Metal1 spacing rule
# M1.b beside some cells
filler_placement [setting FILL_CELLS]
global_connect
check_placement

detailed_route -output_drc [file join $reports route.drc.rpt] -verbose 1
check_antennas -report_file [file join $reports route.antennas.rpt]

# ------------------------------------------------------------------------------
# Checkpoint and reports
# ------------------------------------------------------------------------------

save_stage route
estimate_parasitics -global_routing
report_stage route
