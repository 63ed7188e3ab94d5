# ==============================================================================
# port_timing.tcl : setup, hold and clock-to-output at every port
# ==============================================================================

source [file join [file dirname [info script]] check_common.tcl]

run_check port_timing {
    set source [setting PORT_SOURCE]
    set corner [setting CHECK_CORNER]
    set table  [setting PORT_TABLE]
    set clocks [setting PORT_CLOCKS]

    # --------------------------------------------------------------------------
    # Block from its routed netlist, or its Liberty view under a wrapper
    # --------------------------------------------------------------------------

    foreach library [corner_libraries $corner] {
        read_liberty [require_file $library "Liberty"]
    }
    switch $source {
        netlist {
            read_verilog [require_file [setting CHECK_NETLIST] "routed netlist"]
            link_design [setting DESIGN_TOP]
            set spef [setting CHECK_SPEF]
            set corner_spef [file rootname $spef]_$corner.spef
            if {[file exists $corner_spef]} { set spef $corner_spef }
            read_spef [require_file $spef "SPEF of the routed block"]
        }
        view {
            read_liberty [require_file [setting PORT_VIEW] "Liberty view"]
            read_verilog [require_file [setting PORT_WRAPPER] "wrapper"]
            link_design view_top
        }
        default {
            error "PORT_SOURCE is netlist or view, not $source"
        }
    }

    # --------------------------------------------------------------------------
    # Same boundary in both sessions: functional mode, kit driver and load,
    # zero port delays, no uncertainty and no derates
    # --------------------------------------------------------------------------

    # A view's arcs count from its clock pin with the tree inside, which the
    # timer takes as given only for a propagated clock. For an ideal one it
    # takes the tree's delay off again.
    set periods [list clk [setting CLK_PERIOD_NS] aclk [setting ACLK_PERIOD_NS]]
    dict for {clock period} $periods {
        create_clock -name $clock -period $period [get_ports $clock]
    }
    set_propagated_clock [all_clocks]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
    set_load 0.010 [all_outputs]

    # The netlist gives each port the clock of the registers behind it, and
    # the view's session takes that same clock from the netlist's table.
    set port_clock {}
    if {$source eq "netlist"} {
        set clock_pins {}
        set data_pins {}
        foreach clock [dict keys $periods] {
            foreach pin [all_registers -clock $clock -clock_pins] { dict set clock_pins [get_full_name $pin] $clock }
            foreach pin [all_registers -clock $clock -data_pins]  { dict set data_pins [get_full_name $pin] $clock }
        }
        foreach port [concat [all_inputs] [all_outputs]] {
            set name [get_full_name $port]
            if {[dict exists $periods $name]} continue
            set found {}
            if {[get_property $port direction] eq "input"} {
                foreach pin [get_fanout -from $port -flat -endpoints_only] {
                    set pin [get_full_name $pin]
                    if {[dict exists $data_pins $pin]} { lappend found [dict get $data_pins $pin] }
                }
            } else {
                foreach pin [get_fanin -to $port -flat -startpoints_only] {
                    set pin [get_full_name $pin]
                    if {[dict exists $clock_pins $pin]} { lappend found [dict get $clock_pins $pin] }
                }
            }
            set found [lsort -unique $found]
            if {[llength $found] == 0} continue
            # A port on both clocks is timed on clk, whose period is the
            # shorter separation of the two edge-aligned clocks.
            dict set port_clock $name [expr {[llength $found] > 1 ? "clk" : [lindex $found 0]}]
        }
        set file [open $clocks w]
        dict for {name clock} $port_clock { puts $file "$name $clock" }
        close $file
    } else {
        set file [open [require_file $clocks "port clock table"]]
        foreach line [split [read $file] "\n"] {
            if {[llength $line] == 2} { dict set port_clock [lindex $line 0] [lindex $line 1] }
        }
        close $file
    }

    dict for {name clock} $port_clock {
        set port [get_ports $name]
        if {[get_property $port direction] eq "input"} {
            set_input_delay 0.0 -clock $clock $port
        } else {
            set_output_delay 0.0 -clock $clock $port
        }
    }

    # --------------------------------------------------------------------------
    # Worst path of each port
    # --------------------------------------------------------------------------

    # With zero port delays an input's setup is the period less its slack and
    # its hold the negated hold slack; an output's clock-to-output is the
    # period less its setup slack, or its hold slack at the minimum.
    proc worst_slack {args} {
        set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} { return "" }
        return [get_property [lindex $paths 0] slack]
    }

    set file [open $table w]
    dict for {name clock} $port_clock {
        set port [get_ports $name]
        set period [dict get $periods $clock]
        if {[get_property $port direction] eq "input"} {
            set setup [worst_slack -from $port -path_delay max]
            set hold  [worst_slack -from $port -path_delay min]
            puts $file [list $name $clock setup [expr {$setup eq "" ? "none" : $period - $setup}]]
            puts $file [list $name $clock hold  [expr {$hold  eq "" ? "none" : -$hold}]]
        } else {
            set late  [worst_slack -to $port -path_delay max]
            set early [worst_slack -to $port -path_delay min]
            puts $file [list $name $clock clock_to_output_max [expr {$late  eq "" ? "none" : $period - $late}]]
            puts $file [list $name $clock clock_to_output_min [expr {$early eq "" ? "none" : $early}]]
        }
    }
    close $file
    check 1 "port timing" "[dict size $port_clock] ports of the $source at the $corner corner in $table"
}
