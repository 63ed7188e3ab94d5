# ==============================================================================
# finish.tcl : final checks, database, netlist and parasitics
# ==============================================================================

source flow/common.tcl
source flow/clocks.tcl

set ::clock_tree_built 1
load_stage eco

set reports [file join [setting BUILD_DIR] reports]
file mkdir $reports

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set antennas [check_antennas -report_file [file join $reports final.antennas.rpt]]

set drc_file [file join $reports final.drc.rpt]
drt::check_drc -output_file $drc_file
set channel [open $drc_file]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel

check_placement
puts "Final checks: $antennas antenna violations, $markers router markers"
if {$antennas || $markers} {
    error "the routed layout has $antennas antenna violations and $markers router markers"
}

# ------------------------------------------------------------------------------
# Netlist, constraints and layout
# ------------------------------------------------------------------------------

# Fill cells carry no signal, so the netlist leaves them out
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        foreach pattern [setting FILL_CELLS] {
            if {[string match $pattern [$master getName]]} { lappend fill_masters [$master getName] }
        }
    }
}
write_verilog -remove_cells $fill_masters [stage_file final v]
write_sdc -no_timestamp [stage_file final sdc]

# Both are written ahead of extraction, which drops the router's patches
write_def [stage_file final def]
write_db [stage_file final odb]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# One extraction by the platform's rules; each corner's file scales its
# capacitance by the corner's factor, through the unit line of the SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [setting RCX_RULES]
set nominal [stage_file final_nominal spef]
write_spef $nominal

set channel [open $nominal]
set text [read $channel]
close $channel
foreach {corner scale} [setting SPEF_CORNERS] {
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
        error "no capacitance unit line in $nominal"
    }
    set channel [open [stage_file final_$corner spef] w]
    puts -nonewline $channel $scaled
    close $channel
}
file delete $nominal

# ------------------------------------------------------------------------------
# Timing on the extracted parasitics
# ------------------------------------------------------------------------------

foreach corner [setting CORNERS] {
    read_spef -corner $corner [stage_file final_$corner spef]
}
report_clock_sinks [setting CORNERS] [file join $reports final.clock_sinks.rpt]
report_clock_skew -corner slow
report_clock_skew -corner fast
report_stage final
