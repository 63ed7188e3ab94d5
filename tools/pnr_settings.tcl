# ==============================================================================
# pnr_settings.tcl : repair settings of the back-end stages
# ==============================================================================

# Repairs would otherwise buffer nets against crosstalk that no limit of the
# block asks for, at inputs of the SRAMs and over them among others.
set_signoff_parts -noise_cures 0
