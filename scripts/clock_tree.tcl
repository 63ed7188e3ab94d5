# ==============================================================================
# clock_tree.tcl : insertion delay and skew over every clock sink
# ==============================================================================

source [file join [file dirname [info script]] check_common.tcl]

# ------------------------------------------------------------------------------
# Distribution and tree paths
# ------------------------------------------------------------------------------

proc print_distribution {clock values} {
    set values [lsort -real $values]
    set count [llength $values]
    set line [format "%-6s arrivals by decile:" $clock]
    foreach step {0 1 2 3 4 5 6 7 8 9 10} {
        set index [expr {min($count - 1, int(round($step * ($count - 1) / 10.0)))}]
        append line [format " %.3f" [lindex $values $index]]
    }
    note $line
    set low [expr {floor([lindex $values 0] / 0.02) * 0.02}]
    set bins {}
    foreach value $values {
        dict incr bins [expr {int(($value - $low) / 0.02 + 1e-9)}]
    }
    foreach bin [lsort -integer [dict keys $bins]] {
        note [format "%-6s %.3f to %.3f ns %6d" $clock [expr {$low + $bin * 0.02}] \
            [expr {$low + ($bin + 1) * 0.02}] [dict get $bins $bin]]
    }
}

# Cells between the clock port and a sink, driver by driver, with the
# Manhattan distance of the sink from the port
proc tree_path {pin} {
    set cells {}
    set net [get_nets -of_objects $pin]
    while {[llength $net]} {
        if {[llength [get_ports -quiet -of_objects $net]]} break
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} break
        set cell [get_cells -of_objects $driver]
        lappend cells [get_property $cell ref_name]
        set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
        set next {}
        foreach input $inputs {
            if {[get_property $input is_clock] || [llength $inputs] == 1} { set next $input; break }
        }
        if {$next eq ""} {
            foreach input $inputs {
                if {[lindex [split [get_full_name $input] /] end] in {CLK A}} { set next $input }
            }
        }
        if {$next eq ""} break
        set net [get_nets -of_objects $next]
    }
    set block [ord::get_db_block]
    set port [$block findBTerm [get_full_name [get_ports -of_objects $net]]]
    set distance 0
    if {$port ne "NULL"} {
        set box [[lindex [$port getBPins] 0] getBBox]
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        lassign [$inst getLocation] x y
        set distance [expr {(abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - [$box yMax])) \
            / double([$block getDbUnitsPerMicron])}]
    }
    return [list [llength $cells] [lreverse $cells] $distance]
}

run_check clock_tree {
    set corner [setting CHECK_CORNER]
    set design [setting CHECK_DESIGN]
    set low    [optional_setting CLOCK_MIN_NS 2.2]
    set high   [optional_setting CLOCK_MAX_NS 2.7]
    set skew   [optional_setting CLOCK_SKEW_NS 0.6]
    set margin [optional_setting CLOCK_MARGIN_NS 0.05]
    set judged [expr {$corner eq "slow"}]

    read_block $corner $design
    set ::clock_tree_built 1
    read_sdc [setting SDC_FILE]
    set_propagated_clock [all_clocks]

    # Insertion delay is the tree's own delay at the corner, so the OCV
    # derates of the timing constraints are taken off.
    unset_timing_derate
    set parasitics [read_parasitics $corner [optional_setting CHECK_SPEF ""]]
    puts "clock_tree: $design at the $corner corner, $parasitics"

    # --------------------------------------------------------------------------
    # Sinks of each clock
    # --------------------------------------------------------------------------

    # Register clock pins are the flops' CLK and the SRAMs' A_CLK and B_CLK;
    # a clock gate's CLK is none, while the flops behind it are.
    set clocks {clk aclk}
    set arrival {}
    set clocked {}
    foreach clock $clocks {
        foreach pin [all_registers -clock $clock -clock_pins] {
            set name [get_full_name $pin]
            set value [get_property $pin arrival_max_rise]
            if {$value eq "" || [string is alpha $value]} {
                error "no clock arrival at $name"
            }
            dict set arrival $clock $name $value
            dict set clocked $name $clock
        }
    }
    # A clock pin that a tie cell holds (a spare flop's) belongs to no tree
    set unclocked {}
    set tied 0
    foreach pin [all_registers -clock_pins] {
        if {[dict exists $clocked [get_full_name $pin]]} continue
        if {[clock_pin_tied $pin]} {
            incr tied
        } else {
            lappend unclocked [get_full_name $pin]
        }
    }
    check [expr {[llength $unclocked] == 0}] "sinks" [expr {[llength $unclocked] == 0
        ? "[dict size $clocked] register clock pins, each on clk or aclk, and $tied tied low"
        : "[llength $unclocked] register clock pins on neither clock, e.g. [join [lrange $unclocked 0 4] {, }]"}]

    proc spread {values} {
        set values [lsort -real $values]
        set sum 0.0
        foreach value $values { set sum [expr {$sum + $value}] }
        return [list [lindex $values 0] [lindex $values end] [expr {$sum / [llength $values]}]]
    }

    puts [format "%-6s %6s %8s %8s %8s %8s" clock sinks min max mean skew]
    foreach clock $clocks {
        if {![dict exists $arrival $clock]} {
            check 0 "$clock sinks" "no register is clocked by $clock"
            continue
        }
        set values [dict values [dict get $arrival $clock]]
        lassign [spread $values] minimum maximum mean
        puts [format "%-6s %6d %8.3f %8.3f %8.3f %8.3f" $clock [llength $values] $minimum $maximum $mean \
            [expr {$maximum - $minimum}]]
        if {$judged} {
            set outside {}
            dict for {name value} [dict get $arrival $clock] {
                if {$value < $low || $value > $high} { lappend outside [format "%s %.3f" $name $value] }
            }
            check [expr {[llength $outside] == 0}] "$clock insertion delay" [format \
                "%d sinks from %.3f to %.3f ns, window %.2f to %.2f ns%s" [llength $values] $minimum $maximum \
                $low $high [expr {[llength $outside] ? ", [llength $outside] outside, e.g. [join [lrange $outside 0 2] {, }]" : ""}]]
            check [expr {$maximum - $minimum <= $skew}] "$clock skew" \
                [format "%.3f ns, limit %.2f ns" [expr {$maximum - $minimum}] $skew]
            check [expr {$minimum >= $low + $margin - 1e-6 && $maximum <= $high - $margin + 1e-6}] \
                "$clock insertion margin" [format "%.3f ns above %.2f and %.3f ns below %.2f, at least %.3f ns" \
                [expr {$minimum - $low}] $low [expr {$high - $maximum}] $high $margin]
        }
        print_distribution $clock $values
    }
    set all_values [concat {*}[lmap clock $clocks {
        expr {[dict exists $arrival $clock] ? [dict values [dict get $arrival $clock]] : {}}
    }]]
    if {[llength $all_values]} {
        lassign [spread $all_values] minimum maximum mean
        note [format "both clocks: %.3f to %.3f ns, mean %.3f, skew %.3f ns" $minimum $maximum $mean \
            [expr {$maximum - $minimum}]]
    }

    # --------------------------------------------------------------------------
    # SRAM clock pins
    # --------------------------------------------------------------------------

    set sram_master [setting SRAM_MASTER]
    set sram_pins {}
    foreach cell [get_cells -quiet -filter "ref_name == $sram_master" *] {
        foreach pin_name {A_CLK B_CLK} {
            if {[llength [get_pins -quiet [get_full_name $cell]/$pin_name]]} {
                lappend sram_pins [get_full_name $cell]/$pin_name
            }
        }
    }
    puts "SRAM clock pins"
    set sram_values {}
    foreach name [lsort -dictionary $sram_pins] {
        set clock [expr {[dict exists $clocked $name] ? [dict get $clocked $name] : "none"}]
        if {$clock eq "none"} {
            note "$name on no clock"
            continue
        }
        set value [dict get $arrival $clock $name]
        lappend sram_values $value
        note [format "%-44s %s %8.3f" $name $clock $value]
    }
    set sram_expected [expr {[llength [setting SRAM_ORIENTATIONS]] * [llength [setting SRAM_CLOCK_PINS]]}]
    check [expr {[llength $sram_pins] == $sram_expected && [llength $sram_values] == $sram_expected}] \
        "SRAM clock pins" "[llength $sram_values] of [llength $sram_pins] on a clock, $sram_expected expected"
    if {[llength $sram_values] && [dict exists $arrival clk]} {
        lassign [spread $sram_values] sram_min sram_max sram_mean
        set flop_values {}
        dict for {name value} [dict get $arrival clk] {
            if {[lsearch -exact $sram_pins $name] < 0} { lappend flop_values $value }
        }
        lassign [spread $flop_values] flop_min flop_max flop_mean
        note [format "SRAM pins %.3f to %.3f ns, mean %.3f, %.3f ns ahead of the clk flops' mean %.3f" \
            $sram_min $sram_max $sram_mean [expr {$flop_mean - $sram_mean}] $flop_mean]
    }

    # --------------------------------------------------------------------------
    # Exchange flops
    # --------------------------------------------------------------------------

    set exchange {}
    foreach flop [exchange_flops] {
        set name [get_full_name $flop]/CLK
        if {[dict exists $arrival clk $name]} {
            lappend exchange [dict get $arrival clk $name]
        } else {
            note "exchange flop [get_full_name $flop] is not on clk"
        }
    }
    check [expr {[llength $exchange] == 132}] "exchange flops" \
        "[llength $exchange] flops on clk drive or capture the exchange pins, 132 expected"
    if {[llength $exchange]} {
        lassign [spread $exchange] minimum maximum mean
        note [format "exchange flops %.3f to %.3f ns, mean %.3f, spread %.3f ns" $minimum $maximum $mean \
            [expr {$maximum - $minimum}]]
    }

    # --------------------------------------------------------------------------
    # Free and gated branches of clk
    # --------------------------------------------------------------------------

    # Sinks below the root gate, through buffers, delay cells and gates
    set block [ord::get_db_block]
    set root [$block findInst [optional_setting ROOT_GATE u_root_gate.u_cell]]
    if {$root ne "NULL" && [dict exists $arrival clk]} {
        set nets [list [[$root findITerm GCLK] getNet]]
        set gated {}
        for {set index 0} {$index < [llength $nets]} {incr index} {
            foreach iterm [[lindex $nets $index] getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set output NULL
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal]} { set output [$other getNet] }
                }
                if {[regexp {^sg13g2_(buf|dly|slgcp|inv)} [[$inst getMaster] getName]] && $output ne "NULL"} {
                    lappend nets $output
                } else {
                    dict set gated "[$inst getName]/[[$iterm getMTerm] getName]" 1
                }
            }
        }
        set branches {free {} gated {}}
        dict for {name value} [dict get $arrival clk] {
            if {[lsearch -exact $sram_pins $name] >= 0} continue
            set iterm [sta::sta_to_db_pin [get_pins $name]]
            set branch [expr {[dict exists $gated "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                ? "gated" : "free"}]
            dict lappend branches $branch $value
        }
        dict for {branch values} $branches {
            if {![llength $values]} continue
            lassign [spread $values] minimum maximum mean
            note [format "clk %s branch: %d flops from %.3f to %.3f ns, mean %.3f" $branch [llength $values] \
                $minimum $maximum $mean]
        }
    }
    # --------------------------------------------------------------------------
    # Earliest and latest sinks
    # --------------------------------------------------------------------------

    if {[dict exists $arrival clk]} {
        set pairs {}
        foreach {name value} [dict get $arrival clk] { lappend pairs [list $name $value] }
        set ordered [lsort -real -index 1 $pairs]
        puts "earliest and latest clk sinks: arrival, levels, cells from the port, distance from the port"
        foreach pair [concat [lrange $ordered 0 4] [lrange $ordered end-4 end]] {
            lassign $pair name value
            lassign [tree_path [get_pins $name]] levels cells distance
            note [format "%-52s %7.3f %3d %5.0f um  %s" $name $value $levels $distance [join $cells " "]]
        }
    }
}
