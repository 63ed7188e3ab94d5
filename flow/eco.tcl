# ==============================================================================
# eco.tcl : slew and load repair on the routed database
# ==============================================================================

source flow/common.tcl
source flow/clocks.tcl

set ::clock_tree_built 1
load_stage route
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
source [setting PNR_SETTINGS_TCL]
match_exchange_routes

set reports [file join [setting BUILD_DIR] reports]
file mkdir $reports

# ------------------------------------------------------------------------------
# Extracted wires
# ------------------------------------------------------------------------------

# The nets are judged on the routed wires at each corner's capacitance, as
# sign-off extracts them, since global-route estimates read a few percent low
# on the long nets out of the SRAM channels.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [setting RCX_RULES]
set nominal [stage_file eco_nominal spef]
write_spef $nominal
set channel [open $nominal]
set text [read $channel]
close $channel
file delete $nominal

foreach {corner scale} [setting SPEF_CORNERS] {
    if {$corner ni [setting CORNERS]} continue
    regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled
    set file [stage_file eco_$corner spef]
    set channel [open $file w]
    puts -nonewline $channel $scaled
    close $channel
    read_spef -corner $corner $file
    file delete $file
}

report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file join $reports eco.before.rpt]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Only the clock cells and the drivers over a limit change: repair sizes
# them up or splits their loads, the new cells are legalized beside them,
# and only the nets that moved are routed again.
remove_fillers
global_route -start_incremental

# The gated branches into the SRAM column come out up to 0.1 ns later on the
# extracted wires than on the global routes that the tree was trimmed on,
# so the tree is trimmed once more here, ahead of repair. Cells are swapped
# in place, and a gate whose registers all come late gets a feed buffer.
trim_clock_tree [setting CLOCK_INSERTION_ROUTED] 1
report_clock_sinks {slow fast} [file join $reports eco.clock_sinks.rpt]

# Port budgets count from the clock's mean arrival, which the trim moved
read_constraints

repair_design -slew_margin [setting ECO_REPAIR_MARGIN] -cap_margin [setting ECO_REPAIR_MARGIN]

# A net whose route detours round an SRAM can still come out slower on the
# extracted wires than on the global routes, so drivers are sized up here,
# on the extracted wires, to a margin.
repair_timing -setup -setup_margin [setting ECO_SETUP_MARGIN]
repair_timing -hold -hold_margin [setting ECO_HOLD_MARGIN] {*}[setting HOLD_REPAIR_OPTIONS]

# Hold buffers can land at the driver's end of a long net, where a buf_1
# then drives the whole wire, so slew and load are repaired once more, and
# hold after that.
repair_design -slew_margin [setting ECO_REPAIR_MARGIN] -cap_margin [setting ECO_REPAIR_MARGIN]
repair_timing -hold -hold_margin [setting ECO_HOLD_MARGIN] {*}[setting HOLD_REPAIR_OPTIONS]
detailed_placement
global_route -end_incremental

filler_placement [setting FILL_CELLS]
global_connect
check_placement

detailed_route -output_drc [file join $reports eco.drc.rpt] -verbose 1
check_antennas -report_file [file join $reports eco.antennas.rpt]

# ------------------------------------------------------------------------------
# Checkpoint and reports
# ------------------------------------------------------------------------------

save_stage eco
estimate_parasitics -global_routing
report_stage eco
