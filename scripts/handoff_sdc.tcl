# ==============================================================================
# handoff_sdc.tcl : hand-off constraints against the flow's own
# ==============================================================================

source [file join [file dirname [info script]] check_common.tcl]

# Port groups by direction and name. Every port must fall in one of them.
set port_groups {
    clock      any    {clk aclk}
    mode       any    {scan_en test_mode}
    pixel_in   input  {pix_*}
    reset_in   input  {rst_n aresetn}
    result_out output {res_*}
    west_in    input  {xw_in*}
    east_in    input  {xe_in*}
    west_out   output {xw_out*}
    east_out   output {xe_out*}
    axi_in     input  {s_axi_*}
    axi_out    output {s_axi_*}
    scan_in    input  {scan_in*}
    scan_out   output {scan_out*}
}

# Hand-off values are written to 0.1 ps, so on the same netlist and
# parasitics the two files agree to 0.1 ps. Against the sign-off's report the
# reference register may differ, since sign-off picks it in one session per
# corner, and that moves a group by up to about 3 ps. A budget or an arrival
# taken at the wrong corner or edge moves a port by 100 ps or more.
set tolerance 0.005

set commands_allowed {
    create_clock create_generated_clock set_clock_uncertainty set_propagated_clock
    set_clock_transition set_clock_groups set_clock_latency set_case_analysis
    set_timing_derate set_max_fanout set_max_transition set_max_capacitance
    set_load set_input_transition set_input_delay set_output_delay
    set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing
}

proc group_of {name direction} {
    foreach {group side patterns} $::port_groups {
        if {$side ne "any" && $side ne $direction} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} { return $group }
        }
    }
    return ""
}

proc ns {value} {
    if {$value eq "-"} { return "-" }
    return [format %.4f $value]
}

proc log_lines {path pattern} {
    set source [open $path]
    set lines [lsearch -all -inline -regexp [split [read $source] \n] $pattern]
    close $source
    return $lines
}

# ------------------------------------------------------------------------------
# One timing session: a constraint file on the routed block
# ------------------------------------------------------------------------------

proc time_constraints {} {
    set sdc    [require_file [setting CHECK_SDC] "constraints"]
    set result [setting CHECK_RESULT]
    set work   [file rootname $result].work
    file mkdir $work

    # A DEF is read in openroad, for a layout whose netlist was not kept
    set design [require_file [setting CHECK_NETLIST] "routed netlist"]
    if {[file extension $design] eq ".def"} { read_technology }
    define_corners slow fast
    foreach corner {slow fast} {
        foreach library [corner_libraries $corner] {
            read_liberty -corner $corner [require_file $library "Liberty"]
        }
    }
    if {[file extension $design] eq ".def"} {
        read_def $design
    } else {
        read_verilog $design
        link_design [setting DESIGN_TOP]
    }

    # Parasitics that do not fit the netlist leave nets unannotated
    set log [file join $work read_spef.log]
    log_begin $log
    foreach corner {slow fast} {
        read_spef -corner $corner [require_file [setting CHECK_SPEF_[string toupper $corner]] "SPEF"]
    }
    log_end
    set spef_warnings [log_lines $log {^(Warning|Error)}]

    # The flow's file is read as the views take it, without driving cells
    if {[optional_setting CHECK_DRIVERS keep] eq "drop"} {
        set source [open $sdc]
        set lines [lmap line [split [read $source] \n] {
            if {[regexp {^\s*set_driving_cell\M} $line]} continue
            set line
        }]
        close $source
        set sdc [file join $work [file tail $sdc]]
        set sink [open $sdc w]
        puts $sink [join $lines \n]
        close $sink
    }

    set ::clock_tree_built 1
    set log [file join $work read_sdc.log]
    log_begin $log
    read_sdc $sdc
    log_end

    # The sign-off drives every input through the specification's cell. Here
    # it drives the data inputs alone, because the file's arrivals count from
    # the clock pins themselves.
    set driver [optional_setting CHECK_INPUT_DRIVER ""]
    if {$driver ne ""} {
        set clock_ports {}
        foreach clock [all_clocks] {
            foreach pin [get_property $clock sources] { lappend clock_ports [get_full_name $pin] }
        }
        set data_inputs [lmap port [all_inputs] {
            if {[get_full_name $port] in $clock_ports} continue
            set port
        }]
        set_driving_cell -lib_cell [lindex $driver 0] -pin [lindex $driver 1] $data_inputs
    }

    set out [open $result w]
    foreach line $spef_warnings { puts $out [join [list parasitics $line] \t] }
    foreach line [log_lines $log {^(Warning|Error)}] { puts $out [join [list warning $line] \t] }

    set log [file join $work check_setup.log]
    log_begin $log
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock
    log_end
    # A register whose clock pin a tie cell holds (a spare flop) has no clock
    # to be timed by and no path, so it is listed apart, not as unconstrained.
    set tied 0
    foreach line [log_lines $log {\S}] {
        set line [string trim $line]
        if {[regexp {^Warning: There are [0-9]+ unclocked register/latch pins\.$} $line]} continue
        set pin [get_pins -quiet $line]
        if {[llength $pin] == 1 && [clock_pin_tied $pin]} {
            incr tied
            continue
        }
        puts $out [join [list unconstrained $line] \t]
    }
    puts $out [join [list tied $tied] \t]

    # Worst setup at slow and hold at fast of each port, and the other two
    # pairings for information
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$direction ni {input output}} continue
        set slacks {}
        foreach {side corner} {max slow min fast max fast min slow} {
            set ends [expr {$direction eq "input"
                ? [find_timing_paths -from $port -path_delay $side -corner $corner -group_path_count 1]
                : [find_timing_paths -to $port -path_delay $side -corner $corner -group_path_count 1]}]
            set worst "-"
            foreach end $ends {
                set slack [sta::time_sta_ui [$end slack]]
                if {$worst eq "-" || $slack < $worst} { set worst $slack }
            }
            lappend slacks [ns $worst]
        }
        puts $out [join [list port $name $direction {*}$slacks] \t]

        # check_setup passes a port that has a delay for one side alone
        lassign $slacks setup hold
        if {($setup eq "-") != ($hold eq "-")} {
            set missing [expr {$setup eq "-" ? "setup" : "hold"}]
            puts $out [join [list unconstrained "$name has no $missing check"] \t]
        }
    }

    # The worst path to each endpoint, as the sign-off lists them
    if {[optional_setting CHECK_ENDPOINTS 0]} {
        foreach {side corner} {max slow min fast} {
            foreach end [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000000 \
                             -endpoint_path_count 1] {
                set to [get_full_name [$end pin]]
                set from [get_full_name [get_property $end startpoint]]
                puts $out [join [list endpoint $side $to $from [ns [sta::time_sta_ui [$end slack]]]] \t]
            }
        }
    }
    puts $out end
    close $out
    file delete -force $work
    puts "timed [setting CHECK_SDC] into $result"
}

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

proc read_result {path} {
    require_file $path "timing result"
    set source [open $path]
    set text [read $source]
    close $source
    set found [dict create parasitics {} warning {} unconstrained {} tied {} port {} endpoint {} complete 0]
    foreach line [split $text \n] {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            parasitics    { dict lappend found parasitics [lindex $fields 1] }
            warning       { dict lappend found warning [lindex $fields 1] }
            unconstrained { dict lappend found unconstrained [lindex $fields 1] }
            tied          { dict set found tied [lindex $fields 1] }
            port          { dict set found port [lindex $fields 1] [lrange $fields 2 end] }
            endpoint      { dict lappend found endpoint [lrange $fields 1 end] }
            end           { dict set found complete 1 }
            ""            {}
            default       { error "$path: unparsed line: $line" }
        }
    }
    if {![dict get $found complete]} { error "$path is cut short" }
    return $found
}

# Hand-off file as plain commands: no variables, no sourcing, no computing
proc plain_commands {path} {
    set source [open $path]
    set text [read $source]
    close $source
    set faults {}
    set count 0
    set command ""
    foreach line [split $text \n] {
        if {$command eq "" && ([string trim $line] eq "" || [string match #* [string trim $line]])} continue
        append command $line \n
        if {![info complete $command]} continue
        incr count
        regexp {^\s*(\S+)} $command -> name
        if {$name ni $::commands_allowed} { lappend faults "command $name" }
        if {[string first \$ $command] >= 0} { lappend faults "variable in: [string trim $command]" }
        foreach {match call} [regexp -all -inline {(?:^|[^\w\]])\[\s*(\w+)} $command] {
            if {$call ni {get_ports get_clocks current_design all_clocks all_inputs all_outputs}} {
                lappend faults "call $call"
            }
        }
        set command ""
    }
    if {$command ne ""} { lappend faults "unfinished command at the end" }
    return [list $count $faults]
}

proc difference {first second} {
    if {$first eq "-" && $second eq "-"} { return 0.0 }
    if {$first eq "-" || $second eq "-"} { return inf }
    return [expr {abs($first - $second)}]
}

proc worst {values} {
    set values [lsearch -all -inline -not -exact $values -]
    if {![llength $values]} { return "-" }
    return [tcl::mathfunc::min {*}$values]
}

proc compare_results {} {
    set mode    [setting CHECK_MODE]
    set handoff [read_result [setting CHECK_HANDOFF_RESULT]]
    set flow    [read_result [setting CHECK_FLOW_RESULT]]

    lassign [plain_commands [setting CHECK_SDC]] count faults
    check [expr {![llength $faults]}] "$mode plain commands" \
        "$count commands[expr {[llength $faults] ? ": [join [lrange $faults 0 4] {; }]" : ", every one a plain SDC command"}]"

    foreach {label result} [list hand-off $handoff flow $flow] {
        set lines [dict get $result parasitics]
        check [expr {![llength $lines]}] "$mode $label parasitics" \
            [expr {[llength $lines] ? "[llength $lines] warnings: [join [lrange $lines 0 1] { | }]" : "every net of the netlist annotated"}]
        set lines [dict get $result warning]
        check [expr {![llength $lines]}] "$mode $label names" \
            [expr {[llength $lines] ? "[llength $lines] warnings: [join [lrange $lines 0 2] { | }]" : "every object named is found"}]
        set lines [dict get $result unconstrained]
        if {[dict get $result tied] eq ""} { error "$label result has no count of tied clock pins" }
        check [expr {![llength $lines]}] "$mode $label constrained" \
            [expr {[llength $lines] ? "[join [lrange $lines 0 4] { | }]" : "check_setup finds no unconstrained endpoint or port, [dict get $result tied] registers with a tied clock pin left out"}]
    }

    # Each port and each group against the flow's file
    set ports [dict get $flow port]
    set members {}
    set strays {}
    dict for {name values} $ports {
        set group [group_of $name [lindex $values 0]]
        if {$group eq ""} { lappend strays $name; continue }
        dict lappend members $group $name
    }
    check [expr {![llength $strays]}] "$mode port groups" \
        [expr {[llength $strays] ? "ports outside every group: [join $strays]" : "[dict size $ports] ports in [dict size $members] groups"}]
    set missing [lmap name [dict keys $ports] { expr {[dict exists $handoff port $name] ? [continue] : $name} }]
    check [expr {![llength $missing]}] "$mode same ports" \
        [expr {[llength $missing] ? "absent from the hand-off run: [join $missing]" : "both runs time the same ports"}]

    foreach {column label} {1 "setup slow" 2 "hold fast"} {
        foreach {group side patterns} $::port_groups {
            if {![dict exists $members $group]} continue
            set flow_slacks {}
            set handoff_slacks {}
            set largest 0.0
            set where ""
            foreach name [dict get $members $group] {
                set ours [expr {[dict exists $handoff port $name] ? [lindex [dict get $handoff port $name] $column] : "-"}]
                set theirs [lindex [dict get $ports $name] $column]
                lappend handoff_slacks $ours
                lappend flow_slacks $theirs
                set gap [difference $ours $theirs]
                if {$gap > $largest} { set largest $gap; set where $name }
            }
            if {[worst $flow_slacks] eq "-" && [worst $handoff_slacks] eq "-"} {
                check 1 "$mode $group $label" "untimed in both runs"
                continue
            }
            set text [format "worst %s ns against %s ns from the flow's file, " \
                [ns [worst $handoff_slacks]] [ns [worst $flow_slacks]]]
            if {$largest eq "inf"} {
                append text "$where is timed in one run only"
            } else {
                append text [format "ports differ by at most %.1f ps%s" [expr {$largest * 1000}] \
                    [expr {$where eq "" ? "" : " ($where)"}]]
            }
            check [expr {$largest <= $::tolerance}] "$mode $group $label" $text
        }
    }

    # The other pairings are not bound by the file: outputs there are off by
    # the difference of the corners' arrivals, so they are shown only
    foreach {column label} {3 "setup fast" 4 "hold slow"} {
        foreach {group side patterns} $::port_groups {
            if {![dict exists $members $group]} continue
            set gaps {}
            foreach name [dict get $members $group] {
                if {![dict exists $handoff port $name]} continue
                set ours [lindex [dict get $handoff port $name] $column]
                set theirs [lindex [dict get $ports $name] $column]
                if {$ours ne "-" && $theirs ne "-"} { lappend gaps [expr {$ours - $theirs}] }
            }
            if {![llength $gaps]} continue
            note [format "%s %s %s: hand-off minus flow from %+.4f to %+.4f ns" $mode $group $label \
                [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps]]
        }
    }

    if {[optional_setting CHECK_SIGNOFF_RESULT ""] ne ""} { compare_signoff $mode $members }
}

# The sign-off lists only the worst path to each endpoint. A group's figure
# is the worst of those that end at its ports, or for inputs, start at them.
# The hand-off run on the sign-off's own parasitics is reduced alike.
proc group_endpoint_slacks {rows members} {
    set owner {}
    dict for {group names} $members { foreach name $names { dict set owner $name $group } }
    set found {}
    foreach row $rows {
        lassign $row side to from slack
        foreach name [list $to $from] {
            if {![dict exists $owner $name]} continue
            set key [list $side [dict get $owner $name]]
            if {![dict exists $found $key] || $slack < [dict get $found $key]} { dict set found $key $slack }
        }
    }
    return $found
}

proc signoff_rows {path side} {
    require_file $path "sign-off timing facts"
    set source [open $path]
    set rows {}
    while {[gets $source line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $side} continue
        lassign $fields - - role port slack to from
        lappend rows [list $side $to $from $slack]
    }
    close $source
    if {![llength $rows]} { error "$path holds no $side slack" }
    return $rows
}

# First value of each kind of port delay, by clock
proc delay_values {path} {
    set source [open [require_file $path "constraints"]]
    set found {}
    foreach line [split [read $source] \n] {
        if {![regexp {^(set_input_delay|set_output_delay) -clock (\S+) (-max|-min) (\S+)} $line -> command clock side value]} continue
        set key "$command $clock $side"
        if {![dict exists $found $key]} { dict set found $key $value }
    }
    close $source
    return $found
}

proc compare_signoff {mode members} {
    set ours [read_result [setting CHECK_SIGNOFF_RESULT]]
    set lines [dict get $ours parasitics]
    check [expr {![llength $lines]}] "$mode sign-off parasitics" \
        [expr {[llength $lines] ? "[llength $lines] warnings on the sign-off's layout: [lindex $lines 0]" : "they annotate the sign-off's layout in full"}]

    # The shipped file counts from the arrivals on the flow's parasitics
    set shipped [delay_values [setting CHECK_SDC]]
    set resolved [delay_values [setting CHECK_SIGNOFF_SDC]]
    dict for {key value} $shipped {
        if {![dict exists $resolved $key]} continue
        note [format "%s %s: %+.1f ps in the hand-off file against the sign-off's parasitics" \
            $mode $key [expr {($value - [dict get $resolved $key]) * 1000}]]
    }
    set timing [setting CHECK_SIGNOFF_TIMING]
    set corners [setting CHECK_SIGNOFF_CORNERS]
    set rows [concat \
        [signoff_rows [file join $timing $mode [dict get $corners slow] sta.tsv] max] \
        [signoff_rows [file join $timing $mode [dict get $corners fast] sta.tsv] min]]
    set theirs [group_endpoint_slacks $rows $members]
    set ours [group_endpoint_slacks [dict get $ours endpoint] $members]
    foreach key [lsort [dict keys $theirs]] {
        lassign $key side group
        set label [expr {$side eq "max" ? "setup slow" : "hold fast"}]
        if {![dict exists $ours $key]} {
            check 0 "$mode $group $label sign-off" "no path of the hand-off run matches"
            continue
        }
        set gap [expr {[dict get $ours $key] - [dict get $theirs $key]}]
        check [expr {abs($gap) <= $::tolerance}] "$mode $group $label sign-off" \
            [format "%s ns on the sign-off's parasitics against %s ns in its report (%+.1f ps)" \
                [ns [dict get $ours $key]] [ns [dict get $theirs $key]] [expr {$gap * 1000}]]
    }

    # A group whose ports end or start no path of the sign-off's list is
    # only compared with the flow's constraints above
    foreach key [lsort [dict keys $ours]] {
        if {[dict exists $theirs $key]} continue
        lassign $key side group
        note [format "not compared with the sign-off: %s %s %s, whose report lists no worst path at these ports" \
            $mode $group [expr {$side eq "max" ? "setup slow" : "hold fast"}]]
    }
}

# ------------------------------------------------------------------------------
# Role
# ------------------------------------------------------------------------------

set role [setting CHECK_ROLE]
run_check "handoff_sdc $role" {
    switch $role {
        time    { time_constraints }
        compare { compare_results }
        default { error "CHECK_ROLE is time or compare, not $role" }
    }
}
