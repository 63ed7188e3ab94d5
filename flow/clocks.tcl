# ==============================================================================
# clocks.tcl : clock sink groups, arrivals and delay chains
# ==============================================================================

# ------------------------------------------------------------------------------
# Sinks and arrivals
# ------------------------------------------------------------------------------

# Rising-edge arrival at a pin at one corner: {clock midway early late}. The
# midway between early and late is what the port budgets count from.
proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        return [list $clock [expr {($early + $late) / 2.0}] $early $late]
    }
    return {}
}

proc sram_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne [setting SRAM_MASTER]} continue
        foreach term {A_CLK B_CLK} {
            lappend pins [$inst findITerm $term]
        }
    }
    return $pins
}

proc is_exchange_register {name} {
    foreach pattern [setting EXCHANGE_REGISTERS] {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Clock pins of the edge-triggered registers and of the SRAMs, each with its
# group: registers, exchange or sram
proc clock_sinks {} {
    set sinks {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] eq [setting CLOCK_GATE_CELL]} continue
        set group [expr {[is_exchange_register [get_full_name $cell]] ? "exchange" : "registers"}]
        lappend sinks [list $pin $group]
    }
    foreach iterm [sram_clock_pins] {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        lappend sinks [list [get_pins $name] sram]
    }
    return $sinks
}

# {clock {group {{midway early late name} ...}}} at one corner
proc sink_arrivals {corner {sinks {}}} {
    if {![llength $sinks]} { set sinks [clock_sinks] }
    set found {}
    foreach sink $sinks {
        lassign $sink pin group
        set arrival [clock_arrival $pin $corner]
        if {![llength $arrival]} continue
        lassign $arrival clock midway early late
        dict update found $clock groups {
            dict lappend groups $group [list $midway $early $late [get_full_name $pin]]
        }
    }
    return $found
}

proc mean_arrival {corner clock groups} {
    set sum 0.0
    set count 0
    dict for {group rows} [dict get [sink_arrivals $corner] $clock] {
        if {$group ni $groups} continue
        foreach row $rows {
            set sum [expr {$sum + [lindex $row 0]}]
            incr count
        }
    }
    return [expr {$sum / $count}]
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

proc report_clock_sinks {corners file} {
    set channel [open $file w]
    puts $channel [format "%-6s %-6s %-10s %6s %8s %8s %8s %8s %8s %8s" \
        corner clock group sinks min max mean spread early late]
    foreach corner $corners {
        dict for {clock groups} [sink_arrivals $corner] {
            dict for {group rows} $groups {
                set midways [lmap row $rows { lindex $row 0 }]
                set line [format "%-6s %-6s %-10s %6d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" \
                    $corner $clock $group [llength $rows] \
                    [tcl::mathfunc::min {*}$midways] [tcl::mathfunc::max {*}$midways] \
                    [expr {[tcl::mathop::+ {*}$midways] / [llength $midways]}] \
                    [expr {[tcl::mathfunc::max {*}$midways] - [tcl::mathfunc::min {*}$midways]}] \
                    [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 1 }]] \
                    [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 2 }]]]
                puts $line
                puts $channel $line
            }
        }
    }
    puts $channel ""
    foreach corner $corners {
        dict for {clock groups} [sink_arrivals $corner] {
            if {![dict exists $groups sram]} continue
            foreach row [lsort -index 3 [dict get $groups sram]] {
                puts $channel [format "%-6s %-60s %8.3f" $corner [lindex $row 3] [lindex $row 0]]
            }
        }
    }
    close $channel
}

# ------------------------------------------------------------------------------
# Delay chains
# ------------------------------------------------------------------------------

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Takes out a cell that insert_buffer put behind a net, and gives the net its
# loads back
proc remove_chain_cell {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Puts delay cells right behind the driver of a net until the measured mean
# arrival reaches the target. Cells come longest first; a cell that
# overshoots by more than the tolerance is taken out again and the next
# shorter one is tried. Returns the cells kept.
proc grow_delay_chain {net cells measure target tolerance location name} {
    set kept {}
    estimate_parasitics -placement
    set arrival [{*}$measure]
    foreach cell $cells {
        while {$target - $arrival > $tolerance} {
            set inserted [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
                -location $location -buffer_name $name -net_name $name]
            set inst [[ord::get_db_block] findInst [$inserted getName]]
            estimate_parasitics -placement
            set after [{*}$measure]
            if {$after > $target + $tolerance} {
                remove_chain_cell $inst
                estimate_parasitics -placement
                break
            }
            lappend kept $inst
            puts [format "%s: %s adds %.3f ns, mean arrival %.3f ns" $name $cell \
                [expr {$after - $arrival}] $after]
            set arrival $after
        }
    }
    return $kept
}
