# ==============================================================================
# common.tcl : libraries, constraints and checkpoints of every stage
# ==============================================================================

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc stage_file {stage suffix} {
    return [file join [setting BUILD_DIR] $stage.$suffix]
}

set_thread_count [setting NUM_THREADS]

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

proc read_libraries {} {
    read_lef [setting TECH_LEF]
    read_lef [setting SC_LEF]
    foreach lef [setting MACRO_LEF_FILES] {
        read_lef $lef
    }

    define_corners {*}[setting CORNERS]
    foreach corner [setting CORNERS] {
        switch $corner {
            slow    { set files [concat [setting LIB_FILES] [setting MACRO_LIB_FILES]] }
            fast    { set files [concat [setting FAST_LIB_FILES] [setting MACRO_FAST_LIB_FILES]] }
            typical { set files [concat [setting TYP_LIB_FILES] [setting MACRO_TYP_LIB_FILES]] }
        }
        foreach library $files {
            read_liberty -corner $corner $library
        }
    }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The flow leaves scan_en free and times it from clk, so that the chains'
# shift paths get hold repair; sign-off holds it by case analysis in each
# mode.
proc read_constraints {} {
    read_sdc [setting SDC_FILE]
    set scan_enable [get_ports [setting SCAN_ENABLE]]
    unset_case_analysis $scan_enable
    set_input_delay 0.0 {*}[at_mean_arrival [setting PIXEL_CLOCK]] $scan_enable
    source [setting SETRC_FILE]
    set_via_resistance

    # The platform's fit leaves Metal1 at no capacitance, so a global route
    # that runs along an SRAM edge on Metal1 costs nothing in the estimates:
    # a nor2_1 net of 0.10 pF around S0 was estimated at 0.026 pF. Metal1
    # gets the LEF's area and edge capacitance, scaled by 1.9 as the fits of
    # Metal2 and Metal3 are.
    set_layer_rc -layer Metal1 -capacitance 1.31E-04

    # The flow's own slew limit keeps long data nets buffered, so that their
    # delay depends little on the layers that the router takes
    set_max_transition [setting DATA_MAX_TRANSITION] [current_design]
    set_dont_use [get_lib_cells -quiet [setting DONT_USE_CELLS]]

    # The hand-off views and the reports that judge the block as sign-off
    # does keep the SDC's budgets alone
    if {![info exists ::sdc_budgets_only]} {
        set axi_clock [get_clocks [setting AXI_CLOCK]]
        set axi_delay [expr {[get_property $axi_clock period] - [setting AXI_INPUT_PATH]}]
        set_input_delay -max $axi_delay {*}[at_mean_arrival [setting AXI_CLOCK]] \
            [get_ports -filter "direction == input" s_axi_*]
    }
}

# ------------------------------------------------------------------------------
# Via resistance
# ------------------------------------------------------------------------------

# The platform's RC file gives each cut 2 ohms, a tenth of the technology
# LEF's 20 ohms, which extraction and sign-off use. Every cut layer gets the
# LEF's figure back, both for the estimates of placement, clock tree and
# global routing and in the database for extraction.
proc set_via_resistance {} {
    set channel [open [setting TECH_LEF]]
    set text [read $channel]
    close $channel

    set tech [ord::get_db_tech]
    set layer NULL
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
            set layer [$tech findLayer $name]
        } elseif {[regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]
                  && $layer ne "NULL" && [$layer getType] eq "CUT"} {
            set_layer_rc -via [$layer getName] -resistance [sta::resistance_sta_ui $ohms]
            $layer setResistance $ohms
        }
    }
}

# ------------------------------------------------------------------------------
# Checkpoints
# ------------------------------------------------------------------------------

proc load_stage {stage} {
    read_libraries
    read_db [stage_file $stage odb]
    read_constraints
}

proc save_stage {stage} {
    write_db [stage_file $stage odb]
    write_def [stage_file $stage def]
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

proc report_stage {stage} {
    set reports [file join [setting BUILD_DIR] reports]
    file mkdir $reports

    report_design_area
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -min -digits 3

    report_checks -path_delay max -corner slow -group_path_count 20 -format end \
        > [file join $reports $stage.setup_ends.rpt]
    report_checks -path_delay max -corner slow -group_path_count 10 \
        -fields {slew capacitance fanout} -digits 3 \
        > [file join $reports $stage.setup_paths.rpt]
    report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 \
        > [file join $reports $stage.hold_paths.rpt]
}

# ------------------------------------------------------------------------------
# SRAM column
# ------------------------------------------------------------------------------

# The column's east edge, top and bottom, and its channels from the top down
# as {bottom top} pairs, with the SRAM halos, in database units. SRAMs whose
# halos overlap, back to back, form one level without a channel.
proc column_geometry {} {
    set block [ord::get_db_block]
    set halo [expr {round([setting MACRO_PLACE_HALO] * [$block getDbUnitsPerMicron])}]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMax] + $halo}] [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}]]
    }
    if {![llength $boxes]} { error "no SRAM column: the block holds no macro" }

    set east 0
    set channels {}
    set boxes [lsort -integer -decreasing -index 2 $boxes]
    set top [lindex $boxes 0 2]
    set bottom [lindex $boxes 0 1]
    foreach box $boxes {
        lassign $box x_max y_min y_max
        set east [expr {max($east, $x_max)}]
        if {$y_max < $bottom - $row_height} { lappend channels [list $y_max $bottom] }
        set bottom [expr {min($bottom, $y_min)}]
    }
    return [dict create east $east top $top bottom $bottom channels $channels]
}

# Region of a point: north or south of the column, east of it, or in one of
# its channels. A point over an SRAM, where global placement may leave a
# cell, takes the nearest region, as legalization would.
proc column_region {geometry x y} {
    set east [dict get $geometry east]
    if {$y >= [dict get $geometry top]} { return north }
    if {$y < [dict get $geometry bottom]} { return south }
    if {$x >= $east} { return east }

    set best east
    set distance [expr {$east - $x}]
    set above north
    set above_y [dict get $geometry top]
    set index 0
    foreach channel [concat [dict get $geometry channels] [list [list -1 [dict get $geometry bottom]]]] {
        lassign $channel channel_bottom channel_top
        if {$y >= $channel_top} {
            set below [expr {$channel_bottom < 0 ? "south" : "channel$index"}]
            foreach {region gap} [list $above [expr {$above_y - $y}] $below [expr {$y - $channel_top}]] {
                if {$gap < $distance} {
                    set best $region
                    set distance $gap
                }
            }
            return $best
        }
        if {$y >= $channel_bottom} { return "channel$index" }
        set above "channel$index"
        set above_y $channel_bottom
        incr index
    }
    return $best
}

# ------------------------------------------------------------------------------
# Placement order
# ------------------------------------------------------------------------------

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders {inst item} pairs along horizontal stripes, from the top stripe
# down, alternating direction, and returns the items. The stripes beside the
# SRAM column cover only its east side, and each channel is taken in two
# stripes, in from its mouth and back out, so that no two neighbours in the
# order lie on opposite sides of an SRAM.
proc serpentine_order {pairs {stripe_um 30.0}} {
    set block [ord::get_db_block]
    set stripe [expr {round($stripe_um * [$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set geometry [column_geometry]

    # Bands from the top down: {name top bottom stripes}
    set bands [list [list north [$core yMax] [dict get $geometry top] 0]]
    set level_top [dict get $geometry top]
    set index 0
    foreach channel [dict get $geometry channels] {
        lassign $channel channel_bottom channel_top
        lappend bands [list level$index $level_top $channel_top 0] [list channel$index $channel_top $channel_bottom 2]
        set level_top $channel_bottom
        incr index
    }
    lappend bands [list level$index $level_top [dict get $geometry bottom] 0] \
        [list south [dict get $geometry bottom] [$core yMin] 0]

    # Each band starts on the side where the one above it ended, and the
    # north band ends on the east side, where the column's stripes begin
    set keyed {}
    set band_index 0
    set east_side 1
    foreach band $bands {
        lassign $band name band_top band_bottom count
        if {$count == 0} { set count [expr {max(1, ($band_top - $band_bottom + $stripe - 1) / $stripe)}] }
        set height [expr {max(1, ($band_top - $band_bottom + $count - 1) / $count)}]
        if {$name eq "north"} {
            set first_west [expr {$count % 2 == 1}]
        } elseif {[string match channel* $name]} {
            set first_west 0
        } else {
            set first_west [expr {!$east_side}]
        }
        dict set starts $name [list $band_index $band_top $height $count $first_west]
        set east_side [expr {($count % 2 == 1) == $first_west}]
        incr band_index
    }

    foreach pair $pairs {
        lassign $pair inst item
        lassign [inst_center $inst] x y
        set region [column_region $geometry $x $y]
        if {$region eq "east"} {
            set region south
            foreach band $bands {
                lassign $band name band_top band_bottom
                if {$y < $band_top && $y >= $band_bottom && ![string match north $name]} {
                    set region $name
                    break
                }
            }
        }
        lassign [dict get $starts $region] band_index band_top height count first_west
        set row [expr {min($count - 1, max(0, ($band_top - $y) / $height))}]
        set along [expr {($row % 2 == 0) == $first_west ? $x : -$x}]
        lappend keyed [list [expr {$band_index * 1000 + $row}] $along $item]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}
