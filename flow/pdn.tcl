# ==============================================================================
# pdn.tcl : power grid on Metal1, Metal5 and TopMetal1
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}        -power
add_global_connection -net VDD -pin_pattern {^VDD!$}       -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}  -power
add_global_connection -net VSS -pin_pattern {^VSS$}        -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}       -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# TopMetal1 straps carry the block's supply pins; TopMetal2 is left to the chip.
# Metal5 straps run midway between two rails (offset 4.5 rows of 3.78 um), so
# that they leave room for the rails' via stacks up to TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer Metal5    -width 2.00 -pitch 68.04 -offset 17.01
add_pdn_stripe  -grid core -layer TopMetal1 -width 4.00 -pitch 60.48 -offset 30.24
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# The SRAM supply pins (VDD!, VDDARRAY!, VSS!) run upright on Metal4, so
# Metal5 straps cross them over each macro and reach the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells [setting SRAM_MASTER] -voltage_domains CORE
add_pdn_stripe  -grid sram -layer Metal5 -width 2.00 -pitch 15.12 -offset 4.00
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
