# ==============================================================================
# clocks.tcl : clock sink groups, arrivals and delay chains
# ==============================================================================

# ------------------------------------------------------------------------------
# Sinks and arrivals
# ------------------------------------------------------------------------------

proc microns {point} {
    return [lmap value $point { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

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
            set iterm [$inst findITerm $term]
            if {$iterm ne "NULL"} { lappend pins $iterm }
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
        if {[get_property $cell ref_name] in [list [setting CLOCK_GATE_CELL] [setting SRAM_MASTER]]} continue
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

proc mean_pin_arrival {corner pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [lindex [clock_arrival $pin $corner] 1]}]
    }
    return [expr {$sum / [llength $pins]}]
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

# Middle of the pins' arrivals at one corner. The capture registers of all
# five SRAMs spread 0.2 ns behind one gate, so their middle, not their mean,
# is what keeps the latest of them inside the window.
proc midrange_pin_arrival {corner pins} {
    set arrivals [lmap pin $pins { lindex [clock_arrival $pin $corner] 1 }]
    return [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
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
# Tree edits
# ------------------------------------------------------------------------------

# Runs an edit of the clock nets and times it on global routes: the nets that
# the edit touched are routed again, the rest keep their routes.
proc on_routes {body} {
    global_route -start_incremental
    uplevel 1 $body
    global_route -end_incremental
    estimate_parasitics -global_routing
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# The exchange branch is built and trimmed as a whole, so it is no part of
# the tree that the other edits walk. The delay cells behind a gate are.
proc is_tree_buffer {inst} {
    if {[string match exchange_clock_* [$inst getName]]} { return 0 }
    if {[is_gate_delay $inst]} { return 1 }
    return [expr {[[$inst getMaster] getName] in [setting CTS_BUFFERS]}]
}

# Nets of the buffer tree below a net, the net included, in order of depth
proc tree_nets {net} {
    set nets [list $net]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach iterm [[lindex $nets $i] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_tree_buffer $inst]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return $nets
}

# Nets of the buffer tree above a net, nearest first, up to a clock port or
# a gate
proc tree_ancestors {net} {
    set nets {}
    while {[set source [net_driver $net]] ne "NULL" && [is_tree_buffer [$source getInst]]} {
        set net [[[$source getInst] findITerm A] getNet]
        lappend nets $net
    }
    return $nets
}

# Clock pins of the registers below a net, through the buffer tree
proc tree_sinks {net} {
    set pins {}
    foreach tree_net [tree_nets $net] {
        foreach iterm [$tree_net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [is_tree_buffer $inst]} continue
            if {[[$inst getMaster] getName] eq [setting CLOCK_GATE_CELL]} continue
            lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    return $pins
}

# Tree buffers from the driver of a pin's net up to a clock port or a gate,
# without the gate's delay cells
proc tree_path {pin} {
    set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
    set buffers {}
    foreach net [concat [list $net] [tree_ancestors $net]] {
        set source [net_driver $net]
        if {$source ne "NULL" && [is_tree_buffer [$source getInst]] && ![is_gate_delay [$source getInst]]} {
            lappend buffers [$source getInst]
        }
    }
    return $buffers
}

# {pin arrival} of the latest of the pins at one corner
proc latest_pin {pins corner} {
    set latest {}
    foreach pin $pins {
        set arrival [lindex [clock_arrival $pin $corner] 1]
        if {![llength $latest] || $arrival > [lindex $latest 1]} {
            set latest [list $pin $arrival]
        }
    }
    return $latest
}

proc net_has_room {net} {
    return [expr {[llength [$net getITerms]] <= [setting CTS_CLUSTER_SIZE]}]
}

# ------------------------------------------------------------------------------
# Delay chains
# ------------------------------------------------------------------------------

# Takes out a cell that insert_buffer put on a net. The tool may leave the
# net on either side of the new cell, so whatever the other side holds moves
# back onto the net that is kept.
proc remove_chain_cell {inst keep} {
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set other  [expr {$input eq $keep ? $output : $input}]
    [$inst findITerm A] disconnect
    [$inst findITerm X] disconnect
    foreach iterm [$other getITerms] {
        $iterm disconnect
        $iterm connect $keep
    }
    foreach bterm [$other getBTerms] {
        $bterm disconnect
        $bterm connect $keep
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $other
}

# Puts delay cells right behind the driver of a net until the measured mean
# arrival reaches the target. Cells come longest first; a cell that
# overshoots by more than the tolerance is taken out again and the next
# shorter one is tried. Returns the cells kept.
proc grow_delay_chain {net cells measure target tolerance location name} {
    set kept {}
    set arrival [{*}$measure]
    foreach cell $cells {
        while {$target - $arrival > $tolerance} {
            on_routes {
                set inserted [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
                    -location $location -buffer_name $name -net_name $name]
            }
            set inst [[ord::get_db_block] findInst [$inserted getName]]
            set after [{*}$measure]
            if {$after > $target + $tolerance} {
                on_routes { remove_chain_cell $inst $net }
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

# Swaps the cells of a standing chain among the delay cells, one at a time,
# while that brings the measured arrival nearer the target
proc tune_delay_chain {insts cells measure target tolerance} {
    set error [expr {[{*}$measure] - $target}]
    while {abs($error) > $tolerance} {
        set best [list $error {} {}]
        foreach inst $insts {
            set cell [[$inst getMaster] getName]
            foreach size $cells {
                $inst swapMaster [[ord::get_db] findMaster $size]
                set trial [expr {[{*}$measure] - $target}]
                if {abs($trial) < abs([lindex $best 0]) - 0.001} {
                    set best [list $trial $inst $size]
                }
            }
            $inst swapMaster [[ord::get_db] findMaster $cell]
        }
        if {![llength [lindex $best 1]]} break
        lassign $best error inst size
        $inst swapMaster [[ord::get_db] findMaster $size]
    }
    return $error
}

proc insts_named {pattern} {
    set insts {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} { lappend insts $inst }
    }
    return $insts
}

# ------------------------------------------------------------------------------
# Exchange registers
# ------------------------------------------------------------------------------

# The larger of both corners' spread of arrivals over the pins
proc arrival_spread {pins} {
    set spread 0.0
    foreach corner {slow fast} {
        set arrivals [lmap pin $pins { lindex [clock_arrival $pin $corner] 1 }]
        set spread [expr {max($spread, [tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals])}]
    }
    return $spread
}

# The exchange branch keeps its halves as built; only its delay chain and
# its tap and branch buffers are swapped, to bring the registers' mean back
# to the clock's mean. Returns the cells of the branch.
proc trim_exchange_branch {target} {
    set pins [lmap inst [exchange_registers] { get_pins "[$inst getName]/CLK" }]
    set measure [list mean_pin_arrival slow $pins]
    set tolerance [setting CLOCK_INSERTION_TOLERANCE]
    tune_delay_chain [insts_named exchange_clock_delay*] [setting ROOT_DELAY_CELLS] $measure $target $tolerance
    tune_delay_chain [concat [insts_named exchange_clock_tap] [insts_named exchange_clock_branch]] \
        [setting CLOCK_TRIM_BUFFERS] $measure $target [expr {$tolerance / 2}]
    report_exchange_branch slow
    report_exchange_branch fast
    return [insts_named exchange_clock_*]
}

# ------------------------------------------------------------------------------
# Late branches
# ------------------------------------------------------------------------------

# The builder balances gated branches against free ones only coarsely, and
# branches into the SRAM channels come out late on routes. Below each gate,
# and below each port for the free registers, the buffers on the way to the
# latest register are sized, one at a time, while that brings the latest one
# nearer the clock's mean. Returns the buffers sized.
proc size_late_branches {} {
    set block [ord::get_db_block]
    set means {}
    foreach clock [list [setting PIXEL_CLOCK] [setting AXI_CLOCK]] {
        dict set means $clock [mean_arrival slow $clock {registers exchange}]
    }
    set registers {}
    foreach sink [clock_sinks] {
        lassign $sink pin group
        if {$group ne "sram"} { dict set registers [get_full_name $pin] 1 }
    }

    # Free registers hang below the root chain's buffer once there is one
    set roots {}
    foreach clock [dict keys $means] {
        set buffer [lindex [insts_named ${clock}_root_buffer*] 0]
        lappend roots [expr {[llength $buffer] ? [[$buffer findITerm X] getNet] : [[$block findBTerm $clock] getNet]}]
    }
    foreach gate [$block getInsts] {
        if {[[$gate getMaster] getName] eq [setting CLOCK_GATE_CELL]} {
            lappend roots [[$gate findITerm GCLK] getNet]
        }
    }

    set sized {}
    foreach root $roots {
        set pins [lmap pin [tree_sinks $root] {
            expr {[dict exists $registers [get_full_name $pin]] ? $pin : [continue]}
        }]
        # The root gate of the pixel clock drives gates only
        if {![llength $pins]} continue
        set clock [lindex [clock_arrival [lindex $pins 0] slow] 0]
        set limit [expr {[dict get $means $clock] + [setting CLOCK_SPREAD]}]
        lassign [latest_pin $pins slow] latest arrival
        while {$arrival > $limit} {
            set best [list $arrival {} {}]
            foreach inst [tree_path $latest] {
                set cell [[$inst getMaster] getName]
                foreach size [setting CTS_BUFFERS] {
                    $inst swapMaster [[ord::get_db] findMaster $size]
                    set trial [lindex [latest_pin $pins slow] 1]
                    if {$trial < [lindex $best 0] - 0.001} {
                        set best [list $trial $inst $size]
                    }
                }
                $inst swapMaster [[ord::get_db] findMaster $cell]
            }
            if {![llength [lindex $best 1]]} break
            lassign $best arrival inst size
            $inst swapMaster [[ord::get_db] findMaster $size]
            lappend sized $inst
            set latest [lindex [latest_pin $pins slow] 0]
        }
        puts [format "%s: latest register %+.3f ns from the mean" [$root getName] \
            [expr {$arrival - [dict get $means $clock]}]]
    }
    return [lsort -unique $sized]
}

# ------------------------------------------------------------------------------
# Trim of the built tree
# ------------------------------------------------------------------------------

# Brings the standing tree back to its targets on the present routes: each
# gate's registers to the mean, the late branches within the spread, the
# root chains to the insertion delay, each SRAM group to its lead, and the
# exchange registers within their skew. Cells are swapped in place, and a
# chain grows only where swaps fall short; moved cells are placed legally
# and their nets routed again. On a routed database (routed 1) the cells
# are only swapped, on the extracted wires, and the caller legalizes them
# and routes their nets again.
proc trim_clock_tree {{target ""} {routed 0}} {
    set block [ord::get_db_block]
    set cells [setting ROOT_DELAY_CELLS]
    set tolerance [setting CLOCK_INSERTION_TOLERANCE]
    if {$target eq ""} { set target [setting CLOCK_INSERTION] }

    # The hand-placed cells are held by dont_touch against repair, which
    # also bars swaps: it is lifted for the trim and set again after. The
    # cells of the gate tree come back from their own trim, which may remove
    # some.
    set held {}
    foreach inst [$block getInsts] {
        if {![$inst isDoNotTouch]} continue
        $inst setDoNotTouch 0
        if {![is_gate_tree_cell $inst]} { lappend held $inst }
    }
    set mean [mean_arrival slow [setting PIXEL_CLOCK] {registers exchange}]
    set held [concat $held [trim_gate_chains $mean $routed]]
    set held [concat $held [size_late_branches]]

    # Root chains
    foreach clock [list [setting PIXEL_CLOCK] [setting AXI_CLOCK]] {
        set measure [list mean_arrival slow $clock {registers exchange}]
        set error [tune_delay_chain [insts_named ${clock}_root_delay*] $cells $measure $target $tolerance]
        if {$error < -$tolerance && !$routed} {
            set port [$block findBTerm $clock]
            set_dont_touch [lmap inst [grow_delay_chain [$port getNet] $cells $measure $target \
                $tolerance [microns [lindex [[lindex [insts_named ${clock}_root_buffer*] 0] getLocation]]] \
                ${clock}_root_delay] { get_cells [$inst getName] }]
        }
        tune_delay_chain [insts_named ${clock}_root_buffer*] [setting CLOCK_TRIM_BUFFERS] $measure $target \
            [expr {$tolerance / 2}]
        set target [{*}$measure]
        puts [format "%s: mean register arrival %.3f ns" $clock $target]
    }

    # SRAM groups, each ahead of the registers of its clock
    foreach buffer [insts_named sram_clock_buffer_*] {
        set index [string range [$buffer getName] [string length sram_clock_buffer_] end]
        set pins {}
        foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
            if {[$iterm getInst] eq $buffer} continue
            lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
        set clock [lindex [clock_arrival [lindex $pins 0] slow] 0]
        set target [expr {[mean_arrival slow $clock {registers exchange}] - [setting SRAM_CLOCK_LEAD]}]
        set measure [list mean_pin_arrival slow $pins]
        set error [tune_delay_chain [insts_named sram_clock_delay_${index}*] $cells $measure $target $tolerance]
        if {$error < -$tolerance && !$routed} {
            set_dont_touch [lmap inst [grow_delay_chain [$block findNet sram_clock_head_$index] $cells \
                $measure $target $tolerance [microns [$buffer getLocation]] sram_clock_delay_$index] {
                    get_cells [$inst getName] }]
        }
        tune_delay_chain [list $buffer [lindex [insts_named sram_clock_tap_$index] 0]] \
            [setting CLOCK_TRIM_BUFFERS] $measure $target [expr {[setting CLOCK_INSERTION_TOLERANCE] / 2}]
        puts [format "SRAM group %s: mean arrival %.3f ns, lead %.3f ns" $index [{*}$measure] \
            [expr {$target + [setting SRAM_CLOCK_LEAD] - [{*}$measure]}]]
    }

    set held [concat $held [trim_exchange_branch [mean_arrival slow [setting PIXEL_CLOCK] {registers}]]]
    foreach inst $held {
        $inst setDoNotTouch 1
    }

    if {!$routed} {
        on_routes { detailed_placement }
    }
}

source flow/exchange.tcl
source flow/gate_tree.tcl
