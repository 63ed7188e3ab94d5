# ==============================================================================
# liberty_paths_view.tcl : the two AXI input paths in the model writer's session
# ==============================================================================
# Loads the routed block exactly as flow/views.tcl does for one corner and
# prints the hold path of s_axi_araddr[2] and the setup path of
# s_axi_wstrb[0], first with the timer's defaults and then with the timer
# settings that the models are written with. Run 013 records both.

source flow/common.tcl

set ::clock_tree_built 1
load_stage final
set corner [setting CORNERS]
read_spef [stage_file final_$corner spef]
unset_timing_derate

proc print_paths {title} {
    puts "=== $title"
    report_checks -rise_from [get_ports {s_axi_araddr[2]}] -path_delay min \
        -fields {slew capacitance input_pins nets fanout} -digits 4
    report_checks -fall_from [get_ports {s_axi_araddr[2]}] -path_delay min \
        -fields {slew capacitance input_pins nets fanout} -digits 4
    report_checks -rise_from [get_ports {s_axi_wstrb[0]}] -path_delay max \
        -fields {slew capacitance input_pins nets fanout} -digits 4
    report_checks -fall_from [get_ports {s_axi_wstrb[0]}] -path_delay max \
        -fields {slew capacitance input_pins nets fanout} -digits 4
}

print_paths "model session, timer defaults"
source [setting PNR_VIEW_SETTINGS_TCL]
print_paths "model session, the models' timer settings"
