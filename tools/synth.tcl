# ==============================================================================
# synth.tcl : synthesis of ventoux_mac to IHP SG13G2 cells
# ==============================================================================

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $::env($name)
}

set_thread_count [setting NUM_THREADS]

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Cells first, since the first Liberty file sets the units, then the SRAM.
foreach library [concat [setting LIB_FILES] [setting MACRO_LIB_FILES]] {
    read_liberty $library
}

# The technology LEF gives real wire figures in place of the wire load model.
read_lef -tech [setting TECH_LEF]
foreach lef [concat [setting SC_LEF] [setting MACRO_LEF_FILES]] {
    read_lef -library $lef
}

set_dont_use -quiet [setting DONT_USE_CELLS]
set_tie_cells -high [setting TIEHI_CELL_AND_PORT] -low [setting TIELO_CELL_AND_PORT]

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

# Registers stay as written, so that the RTL check of sign-off pairs them by
# name, and never hold the complement of their source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set sources {}
set list [open [setting SYNTH_FILE_LIST]]
foreach line [split [read $list] "\n"] {
    if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $list

read_rtl -top [setting DESIGN_TOP] {*}$sources
link_design [setting DESIGN_TOP]

# The flow's SDC sources the sign-off helper from its own folder.
read_sdc -read_dir [setting SDC_HELPER_DIR] [setting SYNTH_SDC]

# Instantiated clock gates stay as placed, also those that are always enabled.
set clock_gates [get_cells -hierarchical -filter "ref_name == [setting CLOCK_GATE_CELL]"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# The metal-revision tie pairs and their read gates stay cell for cell, the
# unread tie of each pair too, so that a later revision is a metal change.
set revision_bits [get_cells -quiet u_register_file.u_revision_?]
if {[llength $revision_bits] != 4} {
    error "synth.tcl: expected 4 metal-revision bits, found [llength $revision_bits]"
}
set_dont_touch $revision_bits

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

file mkdir [setting SYNTH_REPORTS]
synthesize -effort [setting SYNTH_EFFORT] -stages [file join [setting SYNTH_REPORTS] stages]

report_results
stat
report_checks -path_count 5
write_netlist [setting SYNTH_NETLIST]
