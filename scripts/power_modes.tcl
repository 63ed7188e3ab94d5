# ==============================================================================
# power_modes.tcl : power of the routed block by operating mode
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] check_common.tcl]

set script [file normalize [info script]]

proc read_values {path what} {
    set values {}
    set file [open [require_file $path $what]]
    foreach line [split [read $file] "\n"] {
        if {[llength $line] == 2} {
            dict set values {*}$line
        }
    }
    close $file
    return $values
}

proc write_values {path values} {
    set file [open $path w]
    dict for {name value} $values {
        puts $file [format "%-20s %s" $name $value]
    }
    close $file
}

proc transitions {pin} {
    return [lindex [get_property $pin activity] 0]
}

# ------------------------------------------------------------------------------
# One mode
# ------------------------------------------------------------------------------

# Annotations of one VCD stay on the pins when the next is read, so every
# mode is measured in a timing session of its own.
proc measure_mode {mode} {
    set work   [setting POWER_WORK]
    set window [read_values [file join $work $mode.window] "window of mode $mode"]
    set vcd    [require_file [file join $work $mode.vcd] "VCD of mode $mode"]
    set least  [optional_setting POWER_MIN_ANNOTATED 90]

    # Routed block at the typical corner
    foreach library [corner_libraries typical] {
        read_liberty [require_file $library "Liberty"]
    }
    read_verilog [require_file [setting POWER_NETLIST] "routed netlist"]
    link_design [setting DESIGN_TOP]
    read_spef [require_file [setting POWER_SPEF] "typical SPEF"]
    set ::clock_tree_built 1
    read_sdc [require_file [setting SDC_FILE] "constraints"]

    # Activity of the window
    set scope [optional_setting POWER_SCOPE [dict get $window scope]]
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
    set ok [check [expr {$share >= $least}] "$mode annotation" \
        [format "%.1f%% of %d pins from %s, scope %s (at least %s%%)" $share $pins [file tail $vcd] $scope $least]]

    # The timing session takes clock pins at the constraints' rate, so the
    # clocks of the simulation are held to it.
    foreach clock {clk aclk} {
        set expected [expr {1.0e3 / [get_property [get_clocks $clock] period]}]
        set measured [dict get $window ${clock}_mhz]
        check [expr {abs($measured - $expected) <= 0.01 * $expected}] "$mode $clock" \
            [format "%.2f MHz in the VCD, %.2f MHz in the constraints" $measured $expected]
    }

    # Share of clock edges that the clock gates pass
    set gates [get_cells -hierarchical -filter "ref_name == [setting CLOCK_GATE_CELL]"]
    set open_sum 0.0
    foreach gate $gates {
        set name [get_full_name $gate]
        set input [transitions [get_pins $name/CLK]]
        if {$input > 0.0} {
            set open_sum [expr {$open_sum + [transitions [get_pins $name/GCLK]] / $input}]
        }
    }
    set gated [expr {[llength $gates] ? 100.0 * $open_sum / [llength $gates] : 0.0}]

    # Power by group: total, sequential, combinational, clock, macro, pad
    report_power
    lassign [sta::design_power [sta::cmd_scene]] \
        internal switching leakage total \
        - - - sequential \
        - - - combinational \
        - - - clock \
        - - - macro
    check [expr {$total > 0.0}] "$mode power" [format "%.3f mW" [expr {$total * 1e3}]]

    if {$::check_failed == 0} {
        set figures [dict merge $window [dict create \
            annotated_pct [format %.1f $share] \
            gates         [llength $gates] \
            gated_pct     [format %.1f $gated] \
            total_mw      [format %.3f [expr {$total * 1e3}]] \
            internal_mw   [format %.3f [expr {$internal * 1e3}]] \
            switching_mw  [format %.3f [expr {$switching * 1e3}]] \
            leakage_mw    [format %.4f [expr {$leakage * 1e3}]] \
            clock_mw      [format %.3f [expr {$clock * 1e3}]] \
            macro_mw      [format %.3f [expr {$macro * 1e3}]] \
            sequential_mw [format %.3f [expr {$sequential * 1e3}]] \
            logic_mw      [format %.3f [expr {$combinational * 1e3}]]]]
        write_values [file join $work $mode.power] $figures
    }
}

# ------------------------------------------------------------------------------
# Every mode, then the table
# ------------------------------------------------------------------------------

proc run_modes {script} {
    set work    [setting POWER_WORK]
    set modes   [setting POWER_MODES]
    set threads [optional_setting POWER_THREADS 4]
    set netlist [require_file [setting POWER_NETLIST] "routed netlist"]
    set spef    [require_file [setting POWER_SPEF] "typical SPEF"]

    foreach mode $modes {
        set log [file join $work $mode.power.log]
        file delete -force [file join $work $mode.power]
        set ::env(POWER_MODE) $mode
        set failed [catch {exec [info nameofexecutable] -no_init -no_splash -exit -threads $threads \
            $script > $log 2>@1}]
        unset ::env(POWER_MODE)
        if {![catch {exec grep -E {^(PASS|FAIL) } $log} lines]} {
            puts $lines
        }
        check [expr {!$failed && [file exists [file join $work $mode.power]]}] "$mode" \
            "timing session [expr {$failed ? {failed} : {passed}}], see $log"
    }
    if {$::check_failed > 0} {
        return
    }

    set table [file join $work power_modes.txt]
    set file [open $table w]
    set time_format "%Y-%m-%d %H:%M UTC"
    puts $file "netlist $netlist ([clock format [file mtime $netlist] -format $time_format -gmt 1])"
    puts $file "SPEF    $spef ([clock format [file mtime $spef] -format $time_format -gmt 1])"
    puts $file [format "%-16s %6s %6s %6s %6s %6s %6s %6s %7s %8s %6s %6s %6s %6s" \
        mode cycles pixels clk aclk gated total intern switch leakage clock sram clock% sram%]
    puts $file [format "%-16s %6s %6s %6s %6s %6s %6s %6s %7s %8s %6s %6s %6s %6s" \
        "" "" "" MHz MHz % mW mW mW mW mW mW "" ""]
    foreach mode $modes {
        set figures [read_values [file join $work $mode.power] "figures of mode $mode"]
        dict with figures {
            puts $file [format "%-16s %6d %6d %6.1f %6.1f %6.1f %6.2f %6.2f %7.2f %8.4f %6.2f %6.2f %6.1f %6.1f" \
                $mode $cycles $pixels $clk_mhz $aclk_mhz $gated_pct $total_mw $internal_mw $switching_mw \
                $leakage_mw $clock_mw $macro_mw [expr {100.0 * $clock_mw / $total_mw}] \
                [expr {100.0 * $macro_mw / $total_mw}]]
        }
    }

    # Each mode against its target
    foreach target [optional_setting POWER_TARGETS ""] {
        if {![regexp {^([a-z_]+)=([0-9.]+)$} $target -> mode limit]} {
            error "target $target is not MODE=MW"
        }
        if {$mode ni $modes} {
            continue
        }
        set measured [dict get [read_values [file join $work $mode.power] "figures of mode $mode"] total_mw]
        puts $file [format "target %-16s %6.2f mW, measured %6.2f mW" $mode $limit $measured]
        check [expr {$measured <= $limit}] "$mode target" \
            [format "%.2f mW against at most %.2f mW" $measured $limit]
    }

    # Workload window against the sign-off figure of the whole workload run
    set reference [optional_setting POWER_REFERENCE_MW ""]
    if {$reference ne "" && "workload" in $modes} {
        set workload [dict get [read_values [file join $work workload.power] "workload figures"] total_mw]
        set difference [expr {100.0 * ($workload - $reference) / $reference}]
        set tolerance [optional_setting POWER_REFERENCE_PCT 5]
        puts $file [format "workload window %.2f mW against %.2f mW from sign-off: %+.1f%%" \
            $workload $reference $difference]
        close $file
        check [expr {abs($difference) <= $tolerance}] "workload against sign-off" \
            [format "%.2f mW against %.2f mW, %+.1f%% (within %s%%)" $workload $reference $difference $tolerance]
    } else {
        close $file
    }
    puts [exec cat $table]
}

if {[info exists ::env(POWER_MODE)]} {
    run_check power-mode-$::env(POWER_MODE) {
        measure_mode $::env(POWER_MODE)
    }
} else {
    run_check power-modes {
        run_modes $script
    }
}
