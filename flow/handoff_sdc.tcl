# ==============================================================================
# handoff_sdc.tcl : hand-off constraints of one mode, as numbers
# ==============================================================================

source flow/common.tcl

set mode_sdc [setting MODE_SDC]
set handoff  [setting HANDOFF_FILE]
set design   [setting DESIGN_TOP]
set work     [file rootname $handoff].work
file mkdir $work

# ------------------------------------------------------------------------------
# Routed block, every corner
# ------------------------------------------------------------------------------

# The sign-off's own layout and parasitics can stand in for the flow's
read_libraries
set layout [expr {[info exists ::env(HANDOFF_DESIGN)] ? $::env(HANDOFF_DESIGN) : [stage_file final v]}]
if {[file extension $layout] eq ".def"} {
    read_def $layout
} else {
    read_verilog $layout
    link_design $design
}
foreach corner [setting CORNERS] {
    set spef HANDOFF_SPEF_[string toupper $corner]
    read_spef -corner $corner [expr {[info exists ::env($spef)] ? $::env($spef) : [stage_file final_$corner spef]}]
}

# ------------------------------------------------------------------------------
# Mode constraints as the routed block resolves them
# ------------------------------------------------------------------------------

# The driving cells are left out, as for the Liberty views. They would also
# delay the clock ports, and the arrivals taken below must count from the
# clock pin itself.
set source [open $mode_sdc]
set text [read $source]
close $source
set kept {}
foreach line [split $text \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        if {[string index $line end] eq "\\"} { error "$mode_sdc: continued set_driving_cell line" }
        continue
    }
    lappend kept $line
}
set resolved [file join $work [file tail $mode_sdc]]
set sink [open $resolved w]
puts $sink [join $kept \n]
close $sink

set ::clock_tree_built 1
read_sdc $resolved

set held [file join $work held.sdc]
write_sdc -no_timestamp -digits 6 $held

# ------------------------------------------------------------------------------
# Commands held by the timer
# ------------------------------------------------------------------------------

# The timer's own SDC is read back in a safe interpreter, so that every value
# comes from the timer and none from parsing the mode file.
set reader [interp create -safe]
foreach kind {ports pins clocks cells nets lib_cells lib_pins} {
    $reader eval [list proc get_$kind {names} "return \[list $kind \$names\]"]
}
$reader eval { proc current_design {args} { return {design {}} } }
set ::commands {}
proc collect {args} { lappend ::commands $args }
$reader alias unknown collect
$reader invokehidden source $held
interp delete $reader

proc number {value} {
    set text [format %.4f $value]
    regsub {0+$} $text {} text
    regsub {\.$} $text {} text
    if {$text eq "-0"} { set text 0 }
    return $text
}

proc object_list {object} {
    lassign $object kind names
    if {$kind eq "design"} { return {[current_design]} }
    set words [bus_words $names]
    if {[string length $words] <= 60} { return "\[get_$kind {[join $words]}\]" }
    set lines {}
    set line ""
    foreach word $words {
        if {$line ne "" && [string length "$line $word"] > 74} {
            lappend lines $line
            set line ""
        }
        set line [string trim "$line $word"]
    }
    lappend lines $line
    return "\[get_$kind {\n    [join $lines "\n    "]\n}\]"
}

# Buses whose every bit shares a group are written as name[*].
proc bus_words {names} {
    set buses {}
    foreach name $names {
        if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} { dict lappend buses $bus $name }
    }
    set words {}
    foreach name [lsort -dictionary $names] {
        if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
            set width [llength [get_ports -quiet "$bus\[*\]"]]
            if {$width == [llength [dict get $buses $bus]]} {
                if {"$bus\[*\]" ni $words} { lappend words "$bus\[*\]" }
                continue
            }
        }
        lappend words $name
    }
    return $words
}

proc render {words} {
    set out {}
    foreach word $words {
        if {[llength $word] == 2 && [lindex $word 0] in {ports pins clocks cells nets lib_cells lib_pins design}} {
            lappend out [object_list $word]
        } elseif {[string is double -strict $word]} {
            lappend out [number $word]
        } elseif {[regexp {\s} $word]} {
            lappend out "{$word}"
        } else {
            lappend out $word
        }
    }
    return [join $out]
}

# ------------------------------------------------------------------------------
# Port delays with the clock arrival taken in
# ------------------------------------------------------------------------------

# A delay with a reference pin counts from the clock's arrival at that
# register: the late arrival for -max, the early one for -min. The latest
# arrival over the corners is the slow corner's and the earliest the fast
# corner's, which are the corners that check setup and hold.
proc arrival {pin side edge} {
    set value [get_property [get_pins $pin] arrival_${side}_$edge]
    if {![string is double -strict $value]} { error "no clock arrival at $pin" }
    return $value
}

# Early and late arrival of the clock's rising edge at one corner
proc corner_arrival {pin clock corner} {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 6 [get_pins $pin]
    set text [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        error "no arrival of $clock at $pin at the $corner corner"
    }
    return [list $early $late]
}

set delays {}
set references {}
set sections {clocks {} mode {} rules {} loads {} exceptions {}}
foreach command $::commands {
    set words [lassign $command name]
    switch -- $name {
        create_clock {
            if {"-waveform" ni $words} {
                set period [lindex $words [expr {[lsearch -exact $words -period] + 1}]]
                set command [linsert $command end-1 -waveform "0 [number [expr {$period / 2.0}]]"]
            }
            dict lappend sections clocks [render $command]
        }
        create_generated_clock - set_clock_uncertainty - set_propagated_clock -
        set_clock_transition - set_clock_groups - set_clock_latency {
            dict lappend sections clocks [render $command]
        }
        set_case_analysis - set_logic_zero - set_logic_one - set_logic_dc {
            dict lappend sections mode [render $command]
        }
        set_timing_derate - set_max_fanout - set_max_transition - set_max_capacitance {
            dict lappend sections rules [render $command]
        }
        set_load - set_input_transition {
            set value [lindex $words end-1]
            set options [lrange $words 0 end-2]
            dict lappend loads [list $name $options [number $value]] {*}[lindex $words end 1]
        }
        set_false_path - set_multicycle_path - set_max_delay - set_min_delay - set_disable_timing {
            if {[string match *pins* $command]} { error "exception on an inner pin: $command" }
            dict lappend sections exceptions [render $command]
        }
        set_input_delay - set_output_delay {
            set value  [lindex $words 0]
            set ports  [lindex $words end 1]
            set clock  ""
            set side   ""
            set edge   rise
            set reference ""
            set options {}
            for {set at 1} {$at < [llength $words] - 1} {incr at} {
                set word [lindex $words $at]
                switch -- $word {
                    -clock         { set clock [lindex $words [incr at] 1] }
                    -reference_pin { set reference [lindex $words [incr at] 1] }
                    -max - -min    { set side [string range $word 1 end] }
                    -clock_fall    { set edge fall; lappend options $word }
                    -add_delay     {}
                    default        { lappend options $word }
                }
            }
            if {$side eq ""} { error "$name without -max or -min: $command" }
            if {$reference ne ""} {
                set latency [arrival $reference $side $edge]
                dict set references $clock $reference $side $latency
                set value [expr {$name eq "set_input_delay" ? $value + $latency : $value - $latency}]
            }
            foreach port $ports {
                dict lappend delays $port [list $name $clock $options -$side [number $value]]
            }
        }
        set_driving_cell - current_design {}
        default {
            error "no rule for $name in the hand-off constraints"
        }
    }
}

# ------------------------------------------------------------------------------
# Hand-off file
# ------------------------------------------------------------------------------

proc rule {sink title} {
    puts $sink ""
    puts $sink "# [string repeat - 78]"
    puts $sink "# $title"
    puts $sink "# [string repeat - 78]"
    puts $sink ""
}

set mode [lindex [split [file tail $handoff] .] end-1]
set sink [open $handoff w]
puts $sink "# [string repeat = 78]"
puts $sink "# [file tail $handoff] : hand-off constraints, $mode mode"
puts $sink "# [string repeat = 78]"
puts $sink ""
puts $sink "# Generated by flow/handoff_sdc.tcl from the $mode mode constraints on the"
puts $sink "# routed block, with its clock tree propagated. Not to be edited by hand."
puts $sink "#"
puts $sink "# Every port delay counts from the clock edge at the clock port. It holds the"
puts $sink "# specification's budget plus the clock arrival at the register below, the"
puts $sink "# one nearest the mean arrival of its clock. Input delays add the arrival"
puts $sink "# and output delays take it off. -max takes the late arrival at the slow"
puts $sink "# corner and -min the early arrival at the fast corner, so setup at slow and"
puts $sink "# hold at fast are timed as in the block's own sign-off. For another corner,"
puts $sink "# the arrival of that corner replaces them (ns):"
puts $sink "#"
set clock_order [lmap command $::commands {
    if {[lindex $command 0] ne "create_clock"} continue
    lindex $command [expr {[lsearch -exact $command -name] + 1}]
}]
set corners [setting CORNERS]
set rows {}
foreach clock $clock_order {
    if {![dict exists $references $clock]} continue
    set pins [dict get $references $clock]
    dict for {pin sides} $pins {
        set row [list $clock $pin]
        set early {}
        set late {}
        foreach corner $corners {
            lassign [corner_arrival $pin $clock $corner] corner_early corner_late
            lappend early $corner_early
            lappend late $corner_late
            lappend row [number $corner_early] [number $corner_late]
        }
        if {[dict exists $sides max] && abs([dict get $sides max] - [tcl::mathfunc::max {*}$late]) > 1e-5} {
            error "-max arrival at $pin is not the latest of the corners"
        }
        if {[dict exists $sides min] && abs([dict get $sides min] - [tcl::mathfunc::min {*}$early]) > 1e-5} {
            error "-min arrival at $pin is not the earliest of the corners"
        }
        lappend rows $row
    }
}
set width [tcl::mathfunc::max 18 {*}[lmap row $rows { string length [lindex $row 1] }]]
set head [list clock "register clock pin"]
foreach corner $corners { lappend head "$corner early" "$corner late" }
foreach row [linsert $rows 0 $head] {
    set text [format "#   %-6s %-*s" [lindex $row 0] $width [lindex $row 1]]
    foreach value [lrange $row 2 end] { append text [format " %-11s" $value] }
    puts $sink [string trimright $text]
}

rule $sink Clocks
puts $sink "# Propagated: the insertion delay is in the block's own tree when it is read"
puts $sink "# flat, and in the Liberty models' arcs otherwise, so no latency is set here."
puts $sink [join [dict get $sections clocks] \n]

if {[llength [dict get $sections mode]]} {
    rule $sink Mode
    puts $sink [join [dict get $sections mode] \n]
}

rule $sink "Derates and design rules"
puts $sink [join [dict get $sections rules] \n]

rule $sink "Loads"
dict for {key ports} $loads {
    lassign $key name options value
    puts $sink [join [list $name {*}$options $value [object_list [list ports $ports]]]]
}

# Ports with the same delays are written together, split by the name's
# first word so that each interface keeps lines of its own.
set groups {}
dict for {port lines} $delays {
    set clocks [lsort -unique [lmap line $lines { lindex $line 1 }]]
    set prefix [lindex [split $port _\[] 0]
    dict lappend groups [list [lindex $clocks 0] $prefix [lsort $lines]] $port
}
set several 0
dict for {port lines} $delays {
    if {[llength [lsort -unique [lmap line $lines { lrange $line 1 2 }]]] > 1} { set several 1 }
}
set timed [lsort -unique [lmap key [dict keys $groups] { lindex $key 0 }]]
foreach clock $clock_order {
    if {$clock ni $timed} continue
    rule $sink "Port delays, clock $clock"
    set first 1
    foreach key [lsort -index 1 [lsort -index 2 [lmap key [dict keys $groups] {
        if {[lindex $key 0] ne $clock} continue
        set key
    }]]] {
        if {!$first} { puts $sink "" }
        set first 0
        set ports [dict get $groups $key]
        foreach line [lindex $key 2] {
            lassign $line name line_clock options side value
            set words [list $name -clock $line_clock {*}$options $side]
            if {$several} { lappend words -add_delay }
            puts $sink [join [list {*}$words $value [object_list [list ports $ports]]]]
        }
    }
}

if {[llength [dict get $sections exceptions]]} {
    rule $sink "Exceptions"
    puts $sink [join [dict get $sections exceptions] \n]
}
close $sink

file delete -force $work
puts "handoff_sdc: wrote $handoff"
