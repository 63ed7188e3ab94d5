# ==============================================================================
# abutted_timing.tcl : exchange links between two abutted instances
# ==============================================================================

source [file join [file dirname [info script]] check_common.tcl]

run_check abutted_timing {
    set source [setting ABUT_SOURCE]
    set corner [setting CHECK_CORNER]
    set work   [setting CHECK_WORK]
    set top    [setting DESIGN_TOP]
    file mkdir $work

    # --------------------------------------------------------------------------
    # Pair of instances, west and east, joined pin to pin
    # --------------------------------------------------------------------------

    set pair_file [file join $work abutted_pair.v]
    set pair [open $pair_file w]
    puts $pair "module abutted_pair (clk, aclk, scan_en, test_mode);"
    puts $pair "  input clk;"
    puts $pair "  input aclk;"
    puts $pair "  input scan_en;"
    puts $pair "  input test_mode;"
    puts $pair "  wire \[32:0\] west_to_east;"
    puts $pair "  wire \[32:0\] east_to_west;"
    foreach {instance links} {west {.xe_out(west_to_east), .xe_in(east_to_west)}
                              east {.xw_out(east_to_west), .xw_in(west_to_east)}} {
        puts $pair "  $top $instance (.clk(clk), .aclk(aclk), .scan_en(scan_en), .test_mode(test_mode), $links);"
    }
    puts $pair "endmodule"
    close $pair

    # --------------------------------------------------------------------------
    # Block from its routed netlist, or from its Liberty view
    # --------------------------------------------------------------------------

    foreach library [corner_libraries $corner] {
        read_liberty [require_file $library "Liberty"]
    }
    switch $source {
        netlist {
            set netlist [require_file [setting CHECK_NETLIST] "routed netlist"]
            set spef [setting CHECK_SPEF]
            set corner_spef [file rootname $spef]_$corner.spef
            if {[file exists $corner_spef]} { set spef $corner_spef }
            require_file $spef "SPEF of the routed block"
            read_verilog $netlist
            read_verilog $pair_file
            link_design abutted_pair
            # Most ports of the two instances stay open in the pair, which the
            # SPEF reader would report for every one of them.
            suppress_msg 1655
            foreach instance {west east} {
                read_spef -path $instance $spef
            }
            puts "abutted_timing: $netlist with $spef, $corner corner"
        }
        liberty {
            set view [setting ABUT_VIEW]
            if {![file exists $view]} {
                error "the $corner Liberty view $view is not built yet"
            }
            read_liberty $view
            read_verilog $pair_file
            link_design abutted_pair
            puts "abutted_timing: Liberty view $view, $corner corner"
        }
        default {
            error "ABUT_SOURCE is netlist or liberty, not $source"
        }
    }

    # --------------------------------------------------------------------------
    # Clocks from one source, functional mode, 5 % OCV
    # --------------------------------------------------------------------------

    # Clocks are propagated in both forms. A Liberty view's arcs count from
    # its clock pin with the tree inside, and for an ideal clock the timer
    # would take the tree's delay off again.
    create_clock -name clk  -period [setting CLK_PERIOD_NS]  [get_ports clk]
    create_clock -name aclk -period [setting ACLK_PERIOD_NS] [get_ports aclk]
    set_clock_uncertainty -setup 0.22 [all_clocks]
    set_clock_uncertainty -hold  0.05 [all_clocks]
    set_propagated_clock [all_clocks]
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk aclk}]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -late  -cell_delay 1.05
    set_timing_derate -early -net_delay  0.95
    set_timing_derate -late  -net_delay  1.05

    # --------------------------------------------------------------------------
    # Link slacks, bit by bit
    # --------------------------------------------------------------------------

    # Setup and hold are judged at the slow corner, hold also at the fast one.
    set judged [expr {$corner eq "slow" ? {max min} : {min}}]
    foreach {net from_instance from_port to_instance to_port} {
        west_to_east west xe_out east xw_in
        east_to_west east xw_out west xe_in
    } {
        foreach delay {max min} {
            set kind [expr {$delay eq "max" ? "setup" : "hold"}]
            set table [open [file join $work $net.$kind.$source.$corner.links] w]
            puts $table [format "%-4s %-16s %-16s %9s  %s" bit from to slack path]
            set links   0
            set missing {}
            set failing {}
            set worst   {}
            foreach pin [get_pins $to_instance/$to_port\[*\]] {
                if {![regexp {\[([0-9]+)\]$} [get_full_name $pin] -> bit]} {
                    error "unexpected link pin [get_full_name $pin]"
                }
                incr links
                set link "$from_instance/$from_port\[$bit\] to $to_instance/$to_port\[$bit\]"
                set paths [find_timing_paths -through $pin -path_delay $delay \
                    -group_path_count 1 -endpoint_path_count 1]
                if {[llength $paths] == 0} {
                    lappend missing $link
                    continue
                }
                set path [lindex $paths 0]
                set slack [get_property $path slack]
                set ends "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
                # A view's path starts and ends at the link pins themselves.
                set via [expr {$ends eq $link ? "" : ", from $ends"}]
                puts $table [format "%-4d %-16s %-16s %9.3f  %s" $bit $from_port\[$bit\] $to_port\[$bit\] $slack $ends]
                if {$slack < 0.0} {
                    lappend failing [list $bit $link $slack $via]
                }
                if {$worst eq "" || $slack < [lindex $worst 2]} {
                    set worst [list $bit $link $slack $via]
                }
            }
            close $table

            set is_judged [expr {[lsearch $judged $delay] >= 0}]
            foreach link $missing {
                check 0 "$kind $net" "no timed path through $link"
            }
            if {$links != 33} {
                check 0 "$kind $net" "$links pins $to_instance/$to_port\[*\] where the link has 33"
                continue
            }
            if {$worst eq ""} continue

            # A new report frees the paths found above, so it comes after them.
            report_checks -through [get_pins $to_instance/$to_port\[*\]] -path_delay $delay \
                -format full_clock_expanded -digits 3 > [file join $work $net.$kind.$source.$corner.rpt]

            lassign $worst bit link slack via
            set text [format "%d links, worst slack %.3f ns on %s%s" $links $slack $link $via]
            if {!$is_judged} {
                note "$kind (not judged at this corner) $net: $text"
                continue
            }
            foreach failure [lsort -real -index 2 $failing] {
                lassign $failure bit link slack via
                check 0 "$kind $net\[$bit\]" [format "link %s, slack %.3f ns%s" $link $slack $via]
            }
            if {[llength $failing] > 0} {
                check 0 "$kind $net" "[llength $failing] of $text"
            } else {
                check 1 "$kind $net" $text
            }
        }
    }
}
