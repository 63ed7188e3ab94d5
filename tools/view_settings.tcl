# ==============================================================================
# view_settings.tcl : timer settings of the timing model session
# ==============================================================================

# laypnr times two inputs of a gate that carry one signal as switching
# together, which sign-off's timer does not, so the models are written with
# each input timed alone.
set_joint_inputs 0
