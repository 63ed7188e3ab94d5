# ==============================================================================
# ventoux_mac_compact.toml : sign-off configuration of the compact layout
# ==============================================================================

# The compact layout of the block (specification section 12.7): the netlist,
# modes and limits of the drop-in layout in a smaller outline
include = ["signoff/ventoux_mac.limits.toml", "signoff/ventoux_mac.common.toml",
           "signoff/ventoux_mac.two_port.toml"]
name    = "ventoux_mac-compact"
design  = "design.json"

[files]
synth = "build/ventoux_mac/synth.v"
def   = "build/ventoux_mac-compact/final.def"
gds   = "build/ventoux_mac-compact/final.gds"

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
# Goals of the compact layout
# ------------------------------------------------------------------------------

# outline at 70% starting utilization of release 1.4's netlist: 1124.16 x 1405.20 um
[[goal]]
figure = "die_area_um2"
max = 1579670

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

# The kit's extra DRC rules run once on the release GDS
# (signoff/ventoux_mac_extra_rules.toml).
[decks]
extra_rules = false
