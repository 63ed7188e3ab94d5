# ==============================================================================
# data_slew.tcl : worst transition on the routed block against the flow's limit
# ==============================================================================
# Reads the routed netlist with one corner's parasitics, propagated clocks
# and the flow's transition limit on every net, and reports the pins over
# that limit and the worst pin. The limit is the specification's data
# transition (section 15.1); the clock nets are held to it too.

source [file join [file dirname [info script]] check_common.tcl]

run_check data_slew {
    set corner [setting CHECK_CORNER]
    set limit  [setting DATA_MAX_TRANSITION]
    foreach library [corner_libraries $corner] { read_liberty [require_file $library "Liberty"] }
    read_verilog [require_file [setting CHECK_NETLIST] "routed netlist"]
    link_design [setting DESIGN_TOP]
    read_spef [require_file [file rootname [setting CHECK_SPEF]]_$corner.spef "SPEF"]
    create_clock -name clk  -period [setting CLK_PERIOD_NS]  [get_ports clk]
    create_clock -name aclk -period [setting ACLK_PERIOD_NS] [get_ports aclk]
    set_propagated_clock [all_clocks]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
    set_max_transition $limit [current_design]

    # The layout's ECO takes the loads above a lower limit, with their drivers
    set list_file  [optional_setting DATA_SLEW_LIST ""]
    set list_limit [optional_setting DATA_SLEW_LIST_LIMIT $limit]
    set listed {}

    set worst ""
    set worst_pin ""
    set over 0
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "input"} continue
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew eq "INF"} continue
        if {$slew > $limit} { incr over }
        if {$worst eq "" || $slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
        if {$list_file ne "" && $slew > $list_limit} {
            set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            set driver [expr {[llength $drivers] ? [get_full_name [lindex $drivers 0]] : "port"}]
            lappend listed [format "%.4f %s %s" $slew [get_full_name $pin] $driver]
        }
    }
    if {$worst eq ""} { error "no input pin has a transition" }
    if {$list_file ne ""} {
        set channel [open $list_file w]
        puts $channel "# Written by scripts/data_slew.tcl: loads over $list_limit ns, slew, pin, driver"
        foreach line $listed { puts $channel $line }
        close $channel
    }
    note [format "worst input transition %.3f ns at %s, limit %.2f ns" $worst $worst_pin $limit]
    check [expr {$over == 0}] "transition limit" "$over input pins over [format %.2f $limit] ns at the $corner corner"
}
