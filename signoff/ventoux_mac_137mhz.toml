# ==============================================================================
# ventoux_mac_137mhz.toml : timing of the block at the 137 MHz clocks
# ==============================================================================

# The same layout as signoff/ventoux_mac.toml, timed at 7.299 and 14.598 ns
# to show which chips the release serves. Run with --only timing.
include = ["signoff/ventoux_mac.limits.toml", "signoff/ventoux_mac.common.toml",
           "signoff/ventoux_mac.two_port.toml"]
name    = "ventoux_mac-137mhz"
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
sdc  = ["constraints/ventoux_mac.func.sdc", "constraints/ventoux_mac.func_137mhz.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ventoux_mac.shift.sdc"]


# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

# The kit's extra DRC rules run on one core and take over half an hour on this
# die; a release of a block over 10,000 cells leaves them out as well. They
# run once on each release GDS (signoff/ventoux_mac_extra_rules.toml).
[decks]
extra_rules = false
