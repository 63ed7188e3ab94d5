# ==============================================================================
# power_split.tcl : power of one mode by instance and clock path
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] check_common.tcl]

proc window_scope {path} {
    set file [open [require_file $path "window"]]
    set text [read $file]
    close $file
    if {![regexp -line {^scope\s+(\S+)} $text -> scope]} {
        error "no scope in $path"
    }
    return $scope
}

proc rate_mhz {pin} {
    return [expr {[lindex [get_property $pin activity] 0] / 2.0e6}]
}

proc output_nets {cell} {
    return [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}

proc in_tolerance {value reference percent} {
    return [expr {abs($value - $reference) <= $percent / 100.0 * abs($reference)}]
}

# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------

# The walk goes forward from the clock port through buffers, inverters and
# clock gates, so every sink gets the nearest gate above it and the level of
# the cell that drives its clock pin (level 1 is driven by the port).
proc walk_clock {clock port gate_cell} {
    set frontier [list [list [get_nets $port] none]]
    set level 0
    while {[llength $frontier]} {
        incr level
        set next {}
        foreach item $frontier {
            lassign $item net gate
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $pin]
                set name [get_full_name $cell]
                if {[dict exists $::tree $name] || [dict exists $::sinks $name]} continue
                if {[get_property $cell ref_name] eq $gate_cell} {
                    dict set ::tree $name [list gate $clock $gate $level]
                    lappend next [list [output_nets $cell] $name]
                } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                    dict set ::tree $name [list buffer $clock $gate $level]
                    lappend next [list [output_nets $cell] $gate]
                } elseif {[get_property $pin is_register_clock]} {
                    dict set ::sinks $name [list $clock $gate [expr {$level - 1}] $pin]
                } else {
                    lappend ::other_loads "[get_full_name $pin] ([get_property $cell ref_name])"
                }
            }
        }
        set frontier $next
    }
}

# ------------------------------------------------------------------------------
# One mode
# ------------------------------------------------------------------------------

run_check power-split-[optional_setting POWER_MODE mode] {
    set mode   [setting POWER_MODE]
    set input  [setting POWER_WORK]
    set work   [setting POWER_SPLIT_WORK]
    set least  [optional_setting POWER_MIN_ANNOTATED 90]
    set margin [optional_setting POWER_SPLIT_SUM_PCT 0.5]
    set vcd    [require_file [file join $input $mode.vcd] "VCD of mode $mode"]
    set scope  [optional_setting POWER_SCOPE [window_scope [file join $input $mode.window]]]
    set instances_file [file join $work $mode.instances]
    set totals_file    [file join $work $mode.totals]
    file mkdir $work
    file delete -force $instances_file $totals_file

    # Routed block at the typical corner
    foreach library [corner_libraries typical] {
        read_liberty [require_file $library "Liberty"]
    }
    set netlist [require_file [setting POWER_NETLIST] "routed netlist"]
    set spef    [require_file [setting POWER_SPEF] "typical SPEF"]
    read_verilog $netlist
    link_design [setting DESIGN_TOP]
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc [require_file [setting SDC_FILE] "constraints"]

    # Activity of the window
    read_vcd -scope $scope $vcd
    sta::redirect_string_begin
    report_activity_annotation
    set text [sta::redirect_string_end]
    set annotated 0
    regexp -line {^vcd\s+(\d+)} $text -> annotated
    if {![regexp -line {^unannotated\s+(\d+)} $text -> unannotated]} {
        error "no count of unannotated pins in:\n$text"
    }
    set pins [expr {$annotated + $unannotated}]
    set share [expr {$pins > 0 ? 100.0 * $annotated / $pins : 0.0}]
    check [expr {$share >= $least}] "$mode annotation" \
        [format "%.1f%% of %d pins from %s, scope %s (at least %s%%)" $share $pins [file tail $vcd] $scope $least]

    # Clock tree and sinks of every clock
    set gate_cell [setting CLOCK_GATE_CELL]
    set ::tree {}
    set ::sinks {}
    set ::other_loads {}
    set ports {}
    foreach clock [all_clocks] {
        foreach port [get_property $clock sources] {
            lappend ports [get_full_name $clock] [get_full_name $port]
            walk_clock [get_full_name $clock] [get_full_name $port] $gate_cell
        }
    }
    foreach load $::other_loads {
        note "clock net load that is neither buffer, gate nor register: $load"
    }

    # --------------------------------------------------------------------------
    # Power of every leaf instance
    # --------------------------------------------------------------------------

    set scene [sta::cmd_scene]
    set sums {flop 0.0 gate 0.0 buffer 0.0 sram 0.0 logic 0.0}
    set counts {flop 0 gate 0 buffer 0 sram 0 logic 0}
    set untraced {}
    set tied_flops 0
    set instance_sum 0.0
    set lines {}
    foreach cell [get_cells -hierarchical *] {
        if {[get_property $cell is_hierarchical]} continue
        set name [get_full_name $cell]
        set ref  [get_property $cell ref_name]
        set clock none
        set gate none
        set level 0
        set rate 0.0
        if {[dict exists $::tree $name]} {
            lassign [dict get $::tree $name] kind clock gate level
            set rate [rate_mhz [get_pins -of_objects $cell -filter "direction == output"]]
        } else {
            if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
                set kind sram
            } elseif {$ref eq $gate_cell} {
                set kind gate
                lappend untraced $name
            } elseif {[dict exists $::sinks $name] || [is_flop $cell]} {
                set kind flop
            } else {
                set kind logic
            }
            if {[dict exists $::sinks $name]} {
                lassign [dict get $::sinks $name] clock gate level pin
                set rate [rate_mhz $pin]
            } elseif {$kind eq "flop"} {
                # A spare flop's clock pin is held by a tie cell
                set tied 0
                foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
                    if {[get_property $pin is_register_clock] && [clock_pin_tied $pin]} {
                        set tied 1
                    }
                }
                if {$tied} {
                    set clock tied
                    incr tied_flops
                } else {
                    lappend untraced $name
                }
            }
        }
        lassign [sta::instance_power $cell $scene] internal switching leakage total
        dict set sums $kind [expr {[dict get $sums $kind] + $total}]
        dict incr counts $kind
        set instance_sum [expr {$instance_sum + $total}]
        lappend lines [join [list $name $ref $kind $clock $gate $level [format %.3f $rate] \
            $internal $switching $leakage $total] \t]
    }
    check [expr {[llength $untraced] == 0}] "$mode clock tracing" [expr {[llength $untraced] == 0
        ? "[dict get $counts flop] flops ($tied_flops with a tied clock pin), [dict get $counts gate] gates and [dict size $::tree] tree cells traced to [join [dict values $ports] { and }]"
        : "[llength $untraced] flops or gates reach no clock port through buffers and gates, e.g. [join [lrange $untraced 0 4] {, }]"}]

    # --------------------------------------------------------------------------
    # Sums against the design totals
    # --------------------------------------------------------------------------

    report_power
    lassign [sta::design_power $scene] \
        internal switching leakage total \
        - - - sequential_power \
        - - - combinational_power \
        - - - clock_power \
        - - - macro_power
    check [expr {$total > 0.0 && [in_tolerance $instance_sum $total $margin]}] "$mode instance sum" \
        [format "%.4f mW over %d instances, %.4f mW in the design total, %+.3f%% (within %s%%)" \
        [expr {$instance_sum * 1e3}] [llength $lines] [expr {$total * 1e3}] \
        [expr {$total > 0.0 ? 100.0 * ($instance_sum - $total) / $total : 0.0}] $margin]

    # The tool books clock gates and tree cells as clock, flops as sequential
    # and SRAMs as macros; a kind off its group means a misread instance.
    foreach {kinds group value} [list {flop} sequential $sequential_power {gate buffer} clock $clock_power \
            {sram} macro $macro_power {logic} combinational $combinational_power] {
        set sum 0.0
        foreach kind $kinds { set sum [expr {$sum + [dict get $sums $kind]}] }
        check [in_tolerance $sum $value $margin] "$mode $group group" \
            [format "%.4f mW of %s, %.4f mW in the tool's %s group" [expr {$sum * 1e3}] [join $kinds " and "] \
            [expr {$value * 1e3}] $group]
    }

    # Port nets belong to no instance, so their switching power stays outside
    # the design total and is worked out here from the net's load.
    set port_figures {}
    foreach {clock port} $ports {
        set net [get_nets $port]
        set load [lindex [get_pins -of_objects $net -filter "direction == input"] 0]
        set library [[get_property [get_cells -of_objects $load] liberty_cell] liberty_library]
        set voltage [[$library default_operating_conditions] voltage]
        set capacitance [$net capacitance $scene max]
        set density [lindex [get_property [get_ports $port] activity] 0]
        lappend port_figures ${clock}_port_net_w [expr {0.5 * $capacitance * $voltage * $voltage * $density}]
        lappend port_figures ${clock}_port_net_ff [format %.3f [expr {$capacitance * 1e15}]]
    }

    if {$::check_failed == 0} {
        set file [open $instances_file.new w]
        puts $file [join {name cell kind clock gate level clock_mhz internal_w switching_w leakage_w total_w} \t]
        puts $file [join $lines \n]
        close $file
        file rename -force $instances_file.new $instances_file

        set file [open $totals_file w]
        foreach {name value} [concat [list mode $mode netlist $netlist spef $spef vcd $vcd scope $scope \
                annotated_pct [format %.1f $share] annotated_pins $pins instances [llength $lines] \
                total_w $total internal_w $internal switching_w $switching leakage_w $leakage \
                sequential_w $sequential_power combinational_w $combinational_power clock_w $clock_power \
                macro_w $macro_power instance_sum_w $instance_sum clocks [join [dict keys $ports] ,]] $port_figures] {
            puts $file [format "%-20s %s" $name $value]
        }
        close $file
    }
}
