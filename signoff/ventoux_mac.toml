# ==============================================================================
# ventoux_mac.toml : sign-off configuration of the block
# ==============================================================================

include = ["signoff/ventoux_mac.limits.toml", "signoff/ventoux_mac.common.toml"]
design  = "design.json"

[files]
synth = "build/ventoux_mac/synth.v"
def   = "build/ventoux_mac/final.def"
gds   = "build/ventoux_mac/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ventoux_mac.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ventoux_mac.shift.sdc"]
