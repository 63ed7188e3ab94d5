# ==============================================================================
# ventoux_mac.func_137mhz.sdc : functional mode at the 137 MHz grade's clocks
# ==============================================================================

# Read after the functional SDC. Each clock is defined again under its own
# name, which keeps the port budgets, uncertainty and derates that refer to it.
create_clock -name clk  -period 7.299  [get_ports clk]
create_clock -name aclk -period 14.598 [get_ports aclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
