# ==============================================================================
# gate_enables.tcl : setup and hold slack at the clock-gate enables
# ==============================================================================

source [file join [file dirname [info script]] check_common.tcl]

run_check gate_enables {
    set corner [setting CHECK_CORNER]
    read_block $corner [setting CHECK_DESIGN]
    set ::clock_tree_built 1
    read_sdc [setting SDC_FILE]
    set_propagated_clock [all_clocks]
    set parasitics [read_parasitics $corner [setting CHECK_SPEF]]
    puts "gate_enables: [setting CHECK_DESIGN] at the $corner corner, $parasitics"
    check [string match "SPEF *" $parasitics] "parasitics" $parasitics

    # Every gate's enable pin, with its worst setup and hold path
    set gates [get_cells -hierarchical -filter "ref_name == [setting CLOCK_GATE_CELL]"]
    check [expr {[llength $gates] > 0}] "clock gates" "[llength $gates] found"
    set worst {}
    puts [format "%-8s %10s %10s  %-50s %s" corner setup hold gate "enable driven by"]
    foreach gate [lsort [lmap gate $gates { get_full_name $gate }]] {
        set pin [get_pins $gate/GATE]
        set slacks {}
        set start ""
        foreach delay {max min} {
            set paths [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
            if {![llength $paths]} {
                lappend slacks "no path"
                continue
            }
            set path [lindex $paths 0]
            lappend slacks [format %.3f [get_property $path slack]]
            set start [get_full_name [get_property $path startpoint]]
        }
        check [expr {"no path" ni $slacks}] "$gate enable" "setup [lindex $slacks 0], hold [lindex $slacks 1]"
        if {"no path" ni $slacks} {
            foreach index {0 1} kind {setup hold} {
                set slack [lindex $slacks $index]
                if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
                    dict set worst $kind [list $slack $gate]
                }
            }
        }
        puts [format "%-8s %10s %10s  %-50s %s" $corner {*}$slacks $gate $start]
    }
    dict for {kind value} $worst {
        lassign $value slack gate
        puts [format "worst %-5s slack %s ns at %s" $kind $slack $gate]
        check [expr {$slack >= 0.0}] "worst $kind at a gate enable" "$slack ns at $gate"
    }
}
