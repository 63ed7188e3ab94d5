# ==============================================================================
# domain_skew.tcl : skew between the clk and aclk pins that the block tolerates
# ==============================================================================
#
# The paths between the pixel domain and the AXI domain are single-cycle
# paths timed with both clocks aligned at the ports. The worst setup and
# hold slack of each direction, at one corner, gives the skew between the
# two clock pins that the block tolerates beyond the constraints'
# uncertainty and derates:
#
#   aclk later than clk by s:  clk -> aclk loses s of hold,  aclk -> clk s of setup
#   clk later than aclk by s:  clk -> aclk loses s of setup, aclk -> clk s of hold
#
# The figures are then applied as source latency on the later clock, and the
# worst slack between the domains must stay at 0 or above at the tolerance
# and fall below 0 at 10 ps more.

source [file join [file dirname [info script]] check_common.tcl]

proc worst_path {from to delay} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
        -path_delay $delay -group_path_count 1]
    if {![llength $paths]} { return "" }
    return [lindex $paths 0]
}

proc worst_slack {from to delay} {
    set path [worst_path $from $to $delay]
    if {$path eq ""} { error "no $delay path from $from to $to" }
    return [get_property $path slack]
}

# Worst slack over paths of several groups
proc worst_of {paths} {
    set slacks {}
    foreach path $paths { lappend slacks [get_property $path slack] }
    return [tcl::mathfunc::min {*}$slacks]
}

proc endpoint_count {from to} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
        -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
    return [llength $paths]
}

proc path_ends {path} {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    return "$start -> $end"
}

# Worst slack between the domains, both directions, setup and hold
proc crossing_slacks {} {
    set slacks {}
    foreach {from to} {clk aclk aclk clk} {
        foreach delay {max min} {
            lappend slacks [worst_slack $from $to $delay]
        }
    }
    return [tcl::mathfunc::min {*}$slacks]
}

# Source latency on one clock, the other at 0
proc shift_clock {late amount} {
    foreach clock {clk aclk} {
        set value [expr {$clock eq $late ? $amount : 0.0}]
        set_clock_latency -source $value [get_clocks $clock]
    }
}

run_check domain_skew {
    set corner [setting CHECK_CORNER]
    set layout [setting CHECK_LAYOUT]
    read_block $corner [setting CHECK_DESIGN]
    set ::clock_tree_built 1
    read_sdc [setting SDC_FILE]
    set_propagated_clock [all_clocks]
    set parasitics [read_parasitics $corner [setting CHECK_SPEF]]
    puts "domain_skew: $layout, [setting CHECK_DESIGN] at the $corner corner, $parasitics"

    # Worst setup (max) and hold (min) slack of each direction
    set slack [dict create]
    foreach {from to} {clk aclk aclk clk} {
        note [format "%-4s -> %-4s %6d endpoints" $from $to [endpoint_count $from $to]]
        foreach delay {max min} {
            set path [worst_path $from $to $delay]
            if {$path eq ""} { error "no $delay path from $from to $to" }
            dict set slack $from $to $delay [get_property $path slack]
            note [format "%-4s -> %-4s %-5s %8.3f ns  %s" $from $to \
                [expr {$delay eq "max" ? "setup" : "hold"}] [get_property $path slack] [path_ends $path]]
        }
    }
    set whole_setup [worst_of [find_timing_paths -path_delay max -group_path_count 1]]
    set whole_hold [worst_of [find_timing_paths -path_delay min -group_path_count 1]]
    note [format "whole block: worst setup %.3f ns, worst hold %.3f ns" $whole_setup $whole_hold]

    # Tolerated skew in each direction
    set aclk_late [expr {min([dict get $slack aclk clk max], [dict get $slack clk aclk min])}]
    set clk_late [expr {min([dict get $slack clk aclk max], [dict get $slack aclk clk min])}]
    puts [format "RESULT %s %s aclk_late %.3f clk_late %.3f  clk->aclk setup %.3f hold %.3f  aclk->clk setup %.3f hold %.3f" \
        $layout $corner $aclk_late $clk_late \
        [dict get $slack clk aclk max] [dict get $slack clk aclk min] \
        [dict get $slack aclk clk max] [dict get $slack aclk clk min]]

    # The tolerances applied: met at the figure, missed at 10 ps more
    foreach {late tolerance} [list aclk $aclk_late clk $clk_late] {
        if {$tolerance < 0} {
            check 0 "$late later" "the paths between the domains miss with aligned clocks"
            continue
        }
        shift_clock $late [expr {$tolerance - 0.0005}]
        set at [crossing_slacks]
        shift_clock $late [expr {$tolerance + 0.010}]
        set beyond [crossing_slacks]
        shift_clock $late 0.0
        check [expr {$at >= 0 && $beyond < 0}] "$late later by [format %.3f $tolerance] ns" \
            [format "worst slack between the domains %.3f ns there, %.3f ns at 10 ps more" $at $beyond]
    }
}
