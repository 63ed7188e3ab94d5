# ==============================================================================
# unit_synth.tcl : one unit of the block, for the mutant proofs
# ==============================================================================

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "unit_synth.tcl: $name is not set"
    }
    return $::env($name)
}

set_thread_count [setting NUM_THREADS]
read_liberty [setting LIB_FILES]
read_lef -tech [setting TECH_LEF]
read_lef -library [setting SC_LEF]
set_dont_use -quiet [setting DONT_USE_CELLS]
set_tie_cells -high [setting TIEHI_CELL_AND_PORT] -low [setting TIELO_CELL_AND_PORT]
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ------------------------------------------------------------------------------
# Unit with its clock gates, and the tie pairs of the register file
# ------------------------------------------------------------------------------

set top [setting PROOF_TOP]
read_rtl -top $top {*}[setting PROOF_SOURCES]
link_design $top
set clock_gates [get_cells -quiet -hierarchical -filter "ref_name == [setting CLOCK_GATE_CELL]"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}
if {$top eq "register_file"} {
    set revision_bits [get_cells -quiet u_revision_?]
    if {[llength $revision_bits] != 4} {
        error "unit_synth.tcl: expected 4 metal-revision bits, found [llength $revision_bits]"
    }
    set_dont_touch $revision_bits
}

synthesize -effort medium -stages [setting PROOF_STAGES]
write_netlist [setting PROOF_NETLIST]
