# ==============================================================================
# ventoux_mac.func.sdc : functional mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# clk and aclk come from one source at chip level, edge-aligned, so they are
# timed together as synchronous clocks with no clock groups.
create_clock -name clk  -period 6.666  [get_ports clk]
create_clock -name aclk -period 13.332 [get_ports aclk]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode holds scan shift off and leaves reset_sync in circuit.
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps the SRAMs enabled and the reset synchronizers in use.
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Derates and design rules
# ------------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

set_max_fanout 8 [current_design]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival at the registers
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set pixel_clock [at_mean_arrival clk]
set axi_clock   [at_mean_arrival aclk]

# Resets
# rst_n is released synchronously to clk at chip level, so its path to the
# first synchronizer stage is timed like the pixel input.
set_input_delay {*}$pixel_clock -max 3.65 [get_ports rst_n]
set_input_delay {*}$pixel_clock -min 0.0  [get_ports rst_n]
set_input_delay {*}$axi_clock   -max 7.3  [get_ports aresetn]
set_input_delay {*}$axi_clock   -min 0.0  [get_ports aresetn]

# Pixel input
set pixel_inputs [get_ports {pix_data[*] pix_valid pix_sof pix_sol}]
set_input_delay {*}$pixel_clock -max 3.65 $pixel_inputs
set_input_delay {*}$pixel_clock -min 0.0  $pixel_inputs

# Results
set_output_delay {*}$pixel_clock -max 2.9 [get_ports res_*]
set_output_delay {*}$pixel_clock -min 0.0 [get_ports res_*]

# Exchange links
set exchange_inputs  [get_ports {xw_in[*] xe_in[*]}]
set exchange_outputs [get_ports {xw_out[*] xe_out[*]}]
set_input_delay  {*}$pixel_clock -max 2.55 $exchange_inputs
set_input_delay  {*}$pixel_clock -min 0.0  $exchange_inputs
set_output_delay {*}$pixel_clock -max 2.55 $exchange_outputs
set_output_delay {*}$pixel_clock -min 0.0  $exchange_outputs

# AXI4-Lite
set axi_inputs [get_ports {
    s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid
    s_axi_wdata[*]  s_axi_wstrb[*]  s_axi_wvalid
    s_axi_bready
    s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid
    s_axi_rready
}]
set axi_outputs [get_ports {
    s_axi_awready
    s_axi_wready
    s_axi_bresp[*]  s_axi_bvalid
    s_axi_arready
    s_axi_rdata[*]  s_axi_rresp[*]  s_axi_rvalid
}]
set_input_delay  {*}$axi_clock -max 7.3 $axi_inputs
set_input_delay  {*}$axi_clock -min 0.0 $axi_inputs
set_output_delay {*}$axi_clock -max 7.3 $axi_outputs
set_output_delay {*}$axi_clock -min 0.0 $axi_outputs

# Scan
# Chains 0 to 6 hold the pixel clock's flops and chain 7 the AXI clock's.
# The chain ports carry no data in this mode but stay timed, so that the
# stitched chain ends are constrained endpoints like every other port.
set pixel_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set pixel_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$pixel_clock -max 2.9 $pixel_scan_inputs
set_input_delay  {*}$pixel_clock -min 0.0 $pixel_scan_inputs
set_output_delay {*}$pixel_clock -max 2.9 $pixel_scan_outputs
set_output_delay {*}$pixel_clock -min 0.0 $pixel_scan_outputs
set_input_delay  {*}$axi_clock   -max 2.9 [get_ports {scan_in[7]}]
set_input_delay  {*}$axi_clock   -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$axi_clock   -max 2.9 [get_ports {scan_out[7]}]
set_output_delay {*}$axi_clock   -min 0.0 [get_ports {scan_out[7]}]
