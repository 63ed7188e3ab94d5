# ==============================================================================
# paths_by_unit.tcl : worst setup endpoints of a stage, for grouping by unit
# ==============================================================================

source flow/common.tcl

set stage [setting UNIT_STAGE]
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
set ::sdc_budgets_only 1
load_stage $stage

# Extracted stages are timed on the sign-off's parasitics where given, else
# on their own, at the slow corner
if {[info exists ::env(UNIT_SPEF)] && $::env(UNIT_SPEF) ne ""} {
    read_spef -corner slow [setting UNIT_SPEF]
} elseif {[file exists [stage_file ${stage}_slow spef]]} {
    read_spef -corner slow [stage_file ${stage}_slow spef]
} else {
    estimate_parasitics -placement
}

report_worst_slack -max -digits 3
report_checks -path_delay max -corner slow -group_path_count 20000 -endpoint_path_count 1 \
    -slack_max [setting UNIT_SLACK_LIMIT] -format summary -digits 3 > [setting UNIT_REPORT]

# Clock of every register, for the transfers between clocks
set table [open [setting UNIT_REPORT].clocks w]
foreach clock [all_clocks] {
    foreach register [all_registers -cells -clock $clock] {
        puts $table "[get_full_name $register] [get_name $clock]"
    }
}
close $table
