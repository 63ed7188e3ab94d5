# ==============================================================================
# check_exchange.tcl : exchange pins flop to pin and matched offsets
# ==============================================================================

source [file join [file dirname [info script]] check_common.tcl]

run_check check_exchange {
    set design [setting CHECK_DESIGN]
    read_block slow $design
    puts "check_exchange: $design"

    # --------------------------------------------------------------------------
    # Outputs: a flop's Q, then only buffers or inverter pairs
    # --------------------------------------------------------------------------

    set faults {}
    foreach name [exchange_ports out] {
        set driver [output_driver $name]
        set flops [dict get $driver flops]
        if {[llength $flops] != 1} {
            lappend faults "$name from [llength $flops] flops"
        } elseif {[dict get $driver pin] ne "Q"} {
            lappend faults "$name from pin [dict get $driver pin] of [get_full_name [lindex $flops 0]]"
        } elseif {[llength [dict get $driver others]]} {
            lappend faults "$name through [join [dict get $driver others] {, }]"
        } elseif {[dict get $driver inverters] % 2} {
            lappend faults "$name through an odd number of inverters ([dict get $driver inverters])"
        }
    }
    check [expr {[llength $faults] == 0}] "exchange outputs" [expr {[llength $faults] == 0
        ? "66 outputs each driven by one flop's Q through buffers or inverter pairs only"
        : "[llength $faults] faults: [join [lrange $faults 0 5] {; }]"}]

    # --------------------------------------------------------------------------
    # Inputs: only buffers, then a flop's D
    # --------------------------------------------------------------------------

    set faults {}
    foreach name [exchange_ports in] {
        set captures [input_captures $name]
        if {[llength [dict get $captures flops]] == 0} {
            lappend faults "$name reaches no flop"
        } elseif {[llength [dict get $captures others]]} {
            lappend faults "$name through [join [dict get $captures others] {, }]"
        } elseif {[llength [dict get $captures ends]]} {
            lappend faults "$name ends at [join [dict get $captures ends] {, }]"
        } elseif {[llength [dict get $captures flops]] != 1} {
            lappend faults "$name reaches [llength [dict get $captures flops]] flops"
        }
    }
    check [expr {[llength $faults] == 0}] "exchange inputs" [expr {[llength $faults] == 0
        ? "66 inputs each captured by one flop's D through buffers only"
        : "[llength $faults] faults: [join [lrange $faults 0 5] {; }]"}]

    # --------------------------------------------------------------------------
    # Offsets: east outputs level with west inputs, and the reverse
    # --------------------------------------------------------------------------

    if {[file extension $design] ne ".def"} {
        error "pin offsets need the routed DEF, not $design"
    }
    set block [ord::get_db_block]
    set die [$block getDieArea]
    proc pin_shape {block name} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "no pin $name" }
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {[llength $shapes] != 1} { error "pin $name has [llength $shapes] shapes" }
        return [lindex $shapes 0]
    }

    set faults {}
    set dbu [$block getDbUnitsPerMicron]
    for {set bit 0} {$bit < 33} {incr bit} {
        foreach {east west} [list "xe_out\[$bit\]" "xw_in\[$bit\]" "xe_in\[$bit\]" "xw_out\[$bit\]"] {
            lassign [pin_shape $block $east] east_layer east_x0 east_y0 east_x1 east_y1
            lassign [pin_shape $block $west] west_layer west_x0 west_y0 west_x1 west_y1
            if {$east_layer ne "Metal3" || $west_layer ne "Metal3"} {
                lappend faults "$east on $east_layer, $west on $west_layer"
            }
            if {$east_y0 != $west_y0 || $east_y1 != $west_y1} {
                lappend faults [format "%s at %.3f um, %s at %.3f um" $east \
                    [expr {($east_y0 + $east_y1) / 2.0 / $dbu}] $west [expr {($west_y0 + $west_y1) / 2.0 / $dbu}]]
            }
            if {$east_x1 != [$die xMax] || $west_x0 != [$die xMin]} {
                lappend faults "$east or $west off its die edge"
            }
        }
    }
    check [expr {[llength $faults] == 0}] "exchange offsets" [expr {[llength $faults] == 0
        ? "each xe_out\[i\] level with xw_in\[i\] and each xw_out\[i\] with xe_in\[i\], on Metal3 at the die edges"
        : "[llength $faults] faults: [join [lrange $faults 0 5] {; }]"}]
}
