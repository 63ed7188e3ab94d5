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

# ------------------------------------------------------------------------------
# Drivers of slow loads by the transition report's timer
# ------------------------------------------------------------------------------

# The flow's timer reads some long routed nets far faster than the timer of
# the transition report, on the same parasitics (0.437 against 0.794 ns on
# one load), so its repairs leave them. The routed block is extracted as
# finish extracts it and handed to that report, and the driver of each load
# over the limit, less the ECO's margin, takes the next size up where it
# fits in its row. Only the nets of the sized cells and of the few
# neighbours that make room are routed again, so that no other route moves.
proc extract_slow_corner {netlist spef} {
    set fill_masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            foreach pattern [setting FILL_CELLS] {
                if {[string match $pattern [$master getName]]} { lappend fill_masters [$master getName] }
            }
        }
    }
    write_verilog -remove_cells $fill_masters $netlist

    extract_parasitics -ext_model_file [setting RCX_RULES]
    set nominal [file rootname $spef]_nominal.spef
    write_spef $nominal
    set channel [open $nominal]
    set text [read $channel]
    close $channel
    file delete $nominal
    set scale [dict get [setting SPEF_CORNERS] slow]
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
        error "no capacitance unit line in the extracted parasitics"
    }
    set channel [open [file rootname $spef]_slow.spef w]
    puts -nonewline $channel $scaled
    close $channel
}

proc slow_loads {limit} {
    set netlist [stage_file eco_slew v]
    set spef [stage_file eco_slew spef]
    set list [stage_file eco_slew list]
    file delete $list
    extract_slow_corner $netlist $spef

    set ::env(CHECK_CORNER) slow
    set ::env(CHECK_NETLIST) $netlist
    set ::env(CHECK_SPEF) $spef
    set ::env(DATA_SLEW_LIST) $list
    set ::env(DATA_SLEW_LIST_LIMIT) $limit
    set log [stage_file eco_slew log]
    catch {exec {*}[setting SLEW_TIMER] scripts/data_slew.tcl > $log 2>@1}
    if {![file exists $list]} { error "the transition report wrote no list of loads, see $log" }

    set loads {}
    set channel [open $list]
    foreach line [split [read $channel] "\n"] {
        if {$line eq "" || [string match "#*" $line]} continue
        lappend loads $line
    }
    close $channel
    file delete $netlist [file rootname $spef]_slow.spef
    return $loads
}

proc is_dont_use {name} {
    set cells [get_lib_cells -quiet */$name]
    return [expr {![llength $cells] || [get_property [lindex $cells 0] dont_use]}]
}

# Next drive strength of the same function that the flow may use. Scan
# flops are barred from synthesis and repair alone, so a scan flop may take
# a larger one.
proc next_size {master} {
    if {![regexp {^(.*_)([0-9]+)$} [$master getName] -> stem strength]} { return NULL }
    set barred [is_dont_use [$master getName]]
    set best NULL
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            if {![regexp {^(.*_)([0-9]+)$} [$candidate getName] -> other size]} continue
            if {$other ne $stem || $size <= $strength} continue
            if {[is_dont_use [$candidate getName]] && !$barred} continue
            if {$best eq "NULL" || $size < [lindex $best 1]} { set best [list $candidate $size] }
        }
    }
    return [expr {$best eq "NULL" ? "NULL" : [lindex $best 0]}]
}

# Room in the cell's own row for extra width: the cell keeps its left
# edge, or its right edge, and its neighbours on that side move along the
# row as far as the next gap, at most ECO_SHIFT_CELLS of them. Returns the
# cell's new place and the neighbours' moves, or an empty string.
# Legalization is not run, since in full rows it pushes whole runs of cells
# aside.
proc make_room {inst extra} {
    set block [ord::get_db_block]
    set box [$inst getBBox]
    set row_low ""
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] != [$box yMin] || [$row_box xMin] > [$box xMin] || [$row_box xMax] < [$box xMax]} continue
        set row_low [$row_box xMin]
        set row_high [$row_box xMax]
    }
    if {$row_low eq ""} { return "" }

    set left {}
    set right {}
    foreach other [$block getInsts] {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
        if {[$other_box xMax] <= [$box xMin]} {
            lappend left [list [$other_box xMax] [$other_box xMin] $other]
        } elseif {[$other_box xMin] >= [$box xMax]} {
            lappend right [list [$other_box xMin] [$other_box xMax] $other]
        } else {
            return ""
        }
    }

    # Right side: each neighbour moves right to clear the one before it
    set best ""
    set edge [expr {[$box xMax] + $extra}]
    set moves {}
    foreach entry [lsort -integer -index 0 $right] {
        lassign $entry other_low other_high other
        if {$other_low >= $edge} break
        if {[$other getPlacementStatus] ne "PLACED" || [llength $moves] >= [setting ECO_SHIFT_CELLS]} { set edge "" ; break }
        lappend moves $other $edge
        set edge [expr {$edge + $other_high - $other_low}]
    }
    if {$edge ne "" && $edge <= $row_high} { set best [list [$box xMin] $moves] }

    # Left side, when it moves fewer cells
    set edge [expr {[$box xMin] - $extra}]
    set moves {}
    foreach entry [lsort -integer -decreasing -index 0 $left] {
        lassign $entry other_high other_low other
        if {$other_high <= $edge} break
        if {[$other getPlacementStatus] ne "PLACED" || [llength $moves] >= [setting ECO_SHIFT_CELLS]} { set edge "" ; break }
        set edge [expr {$edge - ($other_high - $other_low)}]
        lappend moves $other $edge
    }
    if {$edge ne "" && $edge >= $row_low && ($best eq "" || [llength $moves] < [llength [lindex $best 1]])} {
        set best [list [expr {[$box xMin] - $extra}] $moves]
    }
    return $best
}

# A driver with no larger size gets a buffer beside it in its row, which
# takes over the long net; the driver then sees only the buffer's input.
proc buffer_driver {inst pin master} {
    set block [ord::get_db_block]
    set room [make_room $inst [$master getWidth]]
    if {$room eq ""} { return {} }
    lassign $room x moves
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    set name "slew_buffer_[regsub -all {[^A-Za-z0-9_]} [$inst getName] _]"
    set buffer [odb::dbInst_create $block $master $name]
    set inner [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    $iterm connect $inner
    set input {}
    set output {}
    foreach buffer_term [$buffer getITerms] {
        set mterm [$buffer_term getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} { set input $buffer_term } else { set output $buffer_term }
    }
    $input connect $inner
    $output connect $net
    set y [lindex [$inst getLocation] 1]
    $inst setLocation $x $y
    $buffer setOrient [$inst getOrient]
    $buffer setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
    $buffer setPlacementStatus PLACED
    foreach {other other_x} $moves {
        $other setLocation $other_x [lindex [$other getLocation] 1]
    }
    return [list $buffer {*}[dict keys [dict create {*}$moves]]]
}

set slew_limit [expr {[setting DATA_MAX_TRANSITION] * (1.0 - [setting ECO_REPAIR_MARGIN] / 100.0)}]
set block [ord::get_db_block]
for {set round 1} {$round <= [setting ECO_SLEW_ROUNDS]} {incr round} {
    set loads [slow_loads $slew_limit]
    set drivers {}
    foreach load $loads {
        lassign $load slew pin driver
        puts [format "Slow load, round %d: %s %.3f ns, driver %s" $round $pin $slew $driver]
        if {$driver eq "port"} continue
        set inst [$block findInst [file dirname $driver]]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
        set net [[$inst findITerm [file tail $driver]] getNet]
        if {[$net getSigType] eq "CLOCK"} continue
        dict set drivers [$inst getName] [list $inst [file tail $driver]]
    }
    if {![dict size $drivers]} break

    remove_fillers
    global_route -start_incremental
    set changed {}
    set sized 0
    set slew_buffer_master [[ord::get_db] findMaster [setting SLEW_BUFFER]]
    if {$slew_buffer_master eq "NULL"} { error "no master [setting SLEW_BUFFER]" }
    dict for {name driver} $drivers {
        lassign $driver inst pin
        set bigger [next_size [$inst getMaster]]
        set room [expr {$bigger eq "NULL" ? "" : [make_room $inst [expr {[$bigger getWidth] - [[$inst getMaster] getWidth]}]]}]
        if {$room eq "" && $bigger eq "NULL"} {
            set added [buffer_driver $inst $pin $slew_buffer_master]
            if {[llength $added]} {
                puts "Slow load driver $name ([[$inst getMaster] getName]): no larger size, [[lindex $added 0] getName] takes its net, [expr {[llength $added] - 1}] neighbours moved"
                lappend changed $inst {*}$added
                incr sized
                continue
            }
        }
        if {$room eq ""} {
            puts "Slow load driver $name ([[$inst getMaster] getName]): no larger size fits in its row"
            continue
        }
        lassign $room x moves
        puts "Slow load driver $name: [[$inst getMaster] getName] to [$bigger getName], [expr {[llength $moves] / 2}] neighbours moved"
        if {![$inst swapMaster $bigger]} { error "cannot swap $name to [$bigger getName]" }
        $inst setLocation $x [lindex [$inst getLocation] 1]
        lappend changed $inst
        foreach {other other_x} $moves {
            $other setLocation $other_x [lindex [$other getLocation] 1]
            lappend changed $other
        }
        incr sized
    }
    if {![llength $changed]} {
        filler_placement [setting FILL_CELLS]
        global_route -end_incremental
        break
    }
    check_placement
    set nets {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set nets [$net getName] $net
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "Slow loads, round $round: [dict size $drivers] drivers, $sized sized, [llength $changed] cells changed, [dict size $nets] nets routed again"
    global_route -end_incremental
    filler_placement [setting FILL_CELLS]
    global_connect
    detailed_route -output_drc [file join $reports eco.drc.rpt] -verbose 1
}
check_antennas -report_file [file join $reports eco.antennas.rpt]

# ------------------------------------------------------------------------------
# Checkpoint and reports
# ------------------------------------------------------------------------------

save_stage eco
estimate_parasitics -global_routing
report_stage eco
