# ==============================================================================
# check_common.tcl : design loading and results of own checks
# ==============================================================================

set ::check_passed 0
set ::check_failed 0

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc optional_setting {name default} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return $::env($name)
    }
    return $default
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

proc check {ok name text} {
    if {$ok} {
        puts "PASS $name: $text"
        incr ::check_passed
    } else {
        puts "FAIL $name: $text"
        incr ::check_failed
    }
    return $ok
}

proc note {text} {
    puts "     $text"
}

proc finish {script} {
    puts "$script: $::check_passed passed, $::check_failed failed"
    exit [expr {$::check_failed > 0 ? 1 : 0}]
}

# A Tcl error inside a check is a failed check, never a silent exit.
proc run_check {script body} {
    if {[catch {uplevel 1 $body} message]} {
        check 0 $script "cannot run: $message"
    }
    finish $script
}

proc require_file {path what} {
    if {![file exists $path]} {
        error "$what $path does not exist"
    }
    return $path
}

# ------------------------------------------------------------------------------
# Design at one corner
# ------------------------------------------------------------------------------

proc corner_libraries {corner} {
    switch $corner {
        slow    { return [concat [setting LIB_FILES] [setting MACRO_LIB_FILES]] }
        typical { return [concat [setting TYP_LIB_FILES] [setting MACRO_TYP_LIB_FILES]] }
        fast    { return [concat [setting FAST_LIB_FILES] [setting MACRO_FAST_LIB_FILES]] }
    }
    error "unknown corner $corner (slow, typical or fast)"
}

proc read_technology {} {
    read_lef [require_file [setting TECH_LEF] "technology LEF"]
    read_lef [require_file [setting SC_LEF] "cell LEF"]
    foreach lef [setting MACRO_LEF_FILES] {
        read_lef [require_file $lef "macro LEF"]
    }
}

proc read_block {corner design} {
    require_file $design "design"
    read_technology
    foreach library [corner_libraries $corner] {
        read_liberty [require_file $library "Liberty"]
    }
    if {[file extension $design] eq ".def"} {
        read_def $design
    } else {
        read_verilog $design
        link_design [setting DESIGN_TOP]
    }
}

# The SPEF of the corner is taken where it exists, else the corner-free one,
# else the wires are estimated from placement.
proc read_parasitics {corner spef} {
    set corner_spef [file rootname $spef]_$corner.spef
    foreach file [list $corner_spef $spef] {
        if {$file ne "" && [file exists $file]} {
            read_spef $file
            return "SPEF $file"
        }
    }
    source [setting SETRC_FILE]
    estimate_parasitics -placement
    return "wires estimated from placement"
}

# ------------------------------------------------------------------------------
# Exchange links
# ------------------------------------------------------------------------------

proc exchange_ports {direction} {
    set names {}
    foreach side {xw xe} {
        for {set bit 0} {$bit < 33} {incr bit} {
            lappend names "${side}_${direction}\[$bit\]"
        }
    }
    return $names
}

proc is_flop {cell} {
    set clock [get_pins -quiet [get_full_name $cell]/CLK]
    return [expr {[llength $clock] == 1 && [get_property $clock is_register_clock]}]
}

proc leaf_cells {objects} {
    set cells {}
    foreach cell $objects {
        if {[get_full_name $cell] ne ""} { lappend cells $cell }
    }
    return $cells
}

# Flop that drives an output port, and the cells between them
proc output_driver {name} {
    set port [get_ports $name]
    set flops {}
    set inverters 0
    set others {}
    foreach cell [leaf_cells [get_fanin -to $port -flat -only_cells]] {
        if {[is_flop $cell]} {
            lappend flops $cell
        } elseif {[get_property $cell is_inverter]} {
            incr inverters
        } elseif {![get_property $cell is_buffer]} {
            lappend others "[get_full_name $cell] ([get_property $cell ref_name])"
        }
    }
    set from ""
    foreach pin [get_fanin -to $port -flat] {
        if {[get_property $pin direction] eq "output" && [llength $flops] == 1 \
                && [get_full_name [get_cells -of_objects $pin]] eq [get_full_name [lindex $flops 0]]} {
            set from [get_property $pin lib_pin_name]
        }
    }
    return [dict create flops $flops pin $from inverters $inverters others $others]
}

# Flops whose D pin an input port reaches, and what else it reaches
proc input_captures {name} {
    set port [get_ports $name]
    set flops {}
    set others {}
    foreach cell [leaf_cells [get_fanout -from $port -flat -only_cells]] {
        # An antenna diode has no output, so it loads the net but passes nothing on
        if {![llength [get_pins -quiet -of_objects $cell -filter "direction == output"]]} continue
        if {[is_flop $cell]} {
            lappend flops $cell
        } elseif {![get_property $cell is_buffer]} {
            lappend others "[get_full_name $cell] ([get_property $cell ref_name])"
        }
    }
    set ends {}
    foreach pin [get_fanout -from $port -flat -endpoints_only] {
        set cell [get_cells -of_objects $pin]
        if {![llength [get_pins -quiet -of_objects $cell -filter "direction == output"]]} continue
        if {[get_property $pin lib_pin_name] ne "D"} { lappend ends [get_full_name $pin] }
    }
    return [dict create flops $flops others $others ends $ends]
}

proc exchange_flops {} {
    set flops {}
    foreach name [exchange_ports out] {
        lappend flops {*}[dict get [output_driver $name] flops]
    }
    foreach name [exchange_ports in] {
        lappend flops {*}[dict get [input_captures $name] flops]
    }
    set unique {}
    foreach flop $flops { dict set unique [get_full_name $flop] $flop }
    return [dict values $unique]
}

# A register clock pin whose net a cell without inputs (a tie cell) drives
proc clock_pin_tied {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} { return 0 }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inputs [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
        if {![llength $inputs]} { return 1 }
    }
    return 0
}
