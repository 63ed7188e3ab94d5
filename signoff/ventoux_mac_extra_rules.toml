# ==============================================================================
# ventoux_mac_extra_rules.toml : the kit's extra DRC rules on a release GDS
# ==============================================================================

# Run once a release for each layout, with the DRC check alone:
#   signoff run signoff/ventoux_mac_extra_rules.toml --only drc -D layout=ventoux_mac-compact --out DIR
#   signoff run signoff/ventoux_mac_extra_rules.toml --only drc -D layout=ventoux_mac-sp \
#       -D variant=single_port -D synthesis=ventoux_mac_sp -D design=design_sp.json --out DIR
include = ["signoff/ventoux_mac.limits.toml", "signoff/ventoux_mac.common.toml",
           "signoff/ventoux_mac.$variant.toml"]
name    = "$layout-extra-rules"
design  = "$design"

[vars]
layout    = "ventoux_mac"
variant   = "two_port"
synthesis = "ventoux_mac"
design    = "design.json"

[files]
synth = "build/$synthesis/synth.v"
def   = "build/$layout/final.def"
gds   = "build/$layout/final.gds"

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
# Decks
# ------------------------------------------------------------------------------

[decks]
extra_rules = true
