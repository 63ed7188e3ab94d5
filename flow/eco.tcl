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
# Nets round the SRAM column
# ------------------------------------------------------------------------------

# A net between the west ends of two channels has no way over the SRAMs
# between them and runs round the column's east edge, two to three times
# the distance of its pins. Repair buffers it on the straight line over
# the SRAMs, where no row is, so its wire stays whole. Such a net whose
# load transition exceeds SRAM_ROUND_SLEW gets a buffer beside the
# column's east edge level with each end, and its old wire is taken out.
# The limit stands well below the data limit where the flow's timer reads
# these long wires low: one load read 0.437 ns here and 0.794 ns in the
# transition report's timer.
proc sram_boxes {} {
    set halo [expr {round([setting MACRO_PLACE_HALO] * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    return $boxes
}

# East edge of the SRAMs that stand wholly between two points in y and
# across their x, or an empty string
proc sram_barrier {from to boxes} {
    lassign $from x1 y1
    lassign $to x2 y2
    set edge ""
    foreach box $boxes {
        lassign $box x_min y_min x_max y_max
        if {$y_min < min($y1, $y2) || $y_max > max($y1, $y2)} continue
        if {$x_min > max($x1, $x2) || $x_max < min($x1, $x2)} continue
        set edge [expr {$edge eq "" ? $x_max : max($edge, $x_max)}]
    }
    return $edge
}

proc buffer_round_srams {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set limit [setting SRAM_ROUND_SLEW]
    set boxes [sram_boxes]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set nets {}
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "input"} continue
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew eq "INF" || $slew <= $limit} continue
        dict set nets [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
    }
    set count 0
    dict for {name pin} $nets {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
        set driver [net_driver $net]
        if {$driver eq "NULL" || [[$driver getInst] isDoNotTouch]} continue
        set from [inst_center [$driver getInst]]

        # Loads on the far side of the SRAMs, and the column's east edge
        set across {}
        set edge ""
        set far_y 0
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver} continue
            set to [inst_center [$iterm getInst]]
            set barrier [sram_barrier $from $to $boxes]
            if {$barrier eq ""} continue
            lappend across [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set edge [expr {$edge eq "" ? $barrier : max($edge, $barrier)}]
            incr far_y [lindex $to 1]
        }
        if {![llength $across]} continue
        set x [expr {($edge + 2 * $site) / double($dbu)}]
        set far_y [expr {$far_y / double([llength $across] * $dbu)}]

        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        set first [insert_buffer -buffer_cell [setting SRAM_ROUND_BUFFER] -load_pins $across \
            -location [list $x [expr {[lindex $from 1] / double($dbu)}]] \
            -buffer_name sram_round -net_name sram_round]
        set inst [$block findInst [get_full_name $first]]
        set tail [[$inst findITerm X] getNet]
        set loads [lmap iterm [$tail getITerms] {
            expr {$iterm eq [$inst findITerm X] ? [continue] : [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]}
        }]
        insert_buffer -buffer_cell [setting SRAM_ROUND_BUFFER] -load_pins $loads \
            -location [list $x $far_y] -buffer_name sram_round -net_name sram_round
        puts [format "Round the SRAM column: %s to %d loads (%s) buffered at x %.1f um" $name \
            [llength $across] $pin $x]
        incr count
    }
    puts "Round the SRAM column: $count nets buffered"
}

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
buffer_round_srams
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
