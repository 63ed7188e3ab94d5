# ==============================================================================
# sram_pins.tcl : setup and hold slack at the SRAM pins
# ==============================================================================

source [file join [file dirname [info script]] check_common.tcl]

run_check sram_pins {
    set corner [setting CHECK_CORNER]
    read_block $corner [setting CHECK_DESIGN]
    set ::clock_tree_built 1
    read_sdc [setting SDC_FILE]
    set_propagated_clock [all_clocks]
    set parasitics [read_parasitics $corner [setting CHECK_SPEF]]
    puts "sram_pins: [setting CHECK_DESIGN] at the $corner corner, $parasitics"

    # Inputs are judged at the SRAM, outputs at the register they reach
    set srams [get_cells -filter "ref_name == [setting SRAM_MASTER]" *]
    puts [format "%-8s %-8s %10s %10s" corner pins setup hold]
    set found 0
    foreach group {A_ADDR A_DIN A_MEN A_WEN A_REN A_BM B_ADDR B_DIN B_MEN B_WEN B_REN B_BM A_DOUT B_DOUT} {
        set pins [get_pins -quiet -of_objects $srams -filter "lib_pin_name =~ ${group}*"]
        if {![llength $pins]} continue
        set slacks {}
        foreach delay {max min} {
            if {[string match *DOUT $group]} {
                set paths [find_timing_paths -from $pins -path_delay $delay -group_path_count 1]
            } else {
                set paths [find_timing_paths -to $pins -path_delay $delay -group_path_count 1]
            }
            lappend slacks [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "no path"}]
        }
        if {[lindex $slacks 0] ne "no path"} { incr found }
        puts [format "%-8s %-8s %10s %10s" $corner $group {*}$slacks]
    }
    check [expr {$found > 0}] "SRAM pins" "$found pin groups timed"
}
