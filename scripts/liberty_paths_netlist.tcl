# ==============================================================================
# liberty_paths_netlist.tcl : the two AXI input paths in the check's session
# ==============================================================================
# Reads the routed netlist and one corner's parasitics with the Liberty
# check's boundary (kit driver on the inputs, propagated clocks, functional
# mode, zero port delays, no derates) and prints the hold path of
# s_axi_araddr[2] and the setup path of s_axi_wstrb[0]. Run 013 records it
# beside the model writer's session (liberty_paths_view.tcl).

source [file join [file dirname [info script]] check_common.tcl]

set corner [setting CHECK_CORNER]
foreach library [corner_libraries $corner] { read_liberty $library }
read_verilog [setting CHECK_NETLIST]
link_design [setting DESIGN_TOP]
read_spef [file rootname [setting CHECK_SPEF]]_$corner.spef

create_clock -name clk  -period [setting CLK_PERIOD_NS]  [get_ports clk]
create_clock -name aclk -period [setting ACLK_PERIOD_NS] [get_ports aclk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_input_delay 0.0 -clock aclk [get_ports {s_axi_araddr[2] s_axi_wstrb[0]}]

puts "=== check session, routed netlist"
report_checks -rise_from [get_ports {s_axi_araddr[2]}] -path_delay min \
    -fields {slew capacitance input_pins fanout} -digits 4
report_checks -fall_from [get_ports {s_axi_araddr[2]}] -path_delay min \
    -fields {slew capacitance input_pins fanout} -digits 4
report_checks -rise_from [get_ports {s_axi_wstrb[0]}] -path_delay max \
    -fields {slew capacitance input_pins fanout} -digits 4
report_checks -fall_from [get_ports {s_axi_wstrb[0]}] -path_delay max \
    -fields {slew capacitance input_pins fanout} -digits 4
