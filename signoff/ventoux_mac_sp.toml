# ==============================================================================
# ventoux_mac_sp.toml : sign-off configuration of the single-port derivative
# ==============================================================================

# The derivative with six single-port line-buffer SRAMs (specification
# sections 12.8 and 12.9): its own netlist and outline, the modes and
# limits of the drop-in layout
include = ["signoff/ventoux_mac.limits.toml", "signoff/ventoux_mac.common.toml",
           "signoff/ventoux_mac.single_port.toml"]
name    = "ventoux_mac-sp"
design  = "design_sp.json"

[files]
synth = "build/ventoux_mac_sp/synth.v"
def   = "build/ventoux_mac-sp/final.def"
gds   = "build/ventoux_mac-sp/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ventoux_mac.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ventoux_mac.shift.sdc"]

# ------------------------------------------------------------------------------
# Goals of the derivative
# ------------------------------------------------------------------------------

# outline at 53% starting utilization of the derivative's netlist: 1170.24 x 1462.80 um
[[goal]]
figure = "die_area_um2"
max = 1711828

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

# The kit's extra DRC rules run once on the release GDS
# (signoff/ventoux_mac_extra_rules.toml).
[decks]
extra_rules = false
