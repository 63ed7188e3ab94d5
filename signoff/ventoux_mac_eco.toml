# ==============================================================================
# ventoux_mac_eco.toml : sign-off configuration of a metal revision
# ==============================================================================

include = ["signoff/ventoux_mac.limits.toml", "signoff/ventoux_mac.common.toml",
           "signoff/ventoux_mac.two_port.toml"]
name    = "ventoux_mac-eco"
design  = "build/ventoux_mac_eco/source/design.json"

[files]
synth = "build/ventoux_mac_eco/synth.v"
def   = "build/ventoux_mac_eco/final.def"
gds   = "build/ventoux_mac_eco/final.gds"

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
# Frozen base
# ------------------------------------------------------------------------------

# A metal-only change on the routed base: no cell is added, removed, moved
# or resized, and the wires and vias change on Metal1 to Metal5 alone. The
# grid's TopMetal1 straps and their vias are frozen. The clock tree is not,
# because a new register is a clocked spare that is already one of its
# sinks, and the netlist is not, since spares join it.
[frozen]
start  = "build/ventoux_mac/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["TopMetal1", "TopVia1"]
reason = "a metal revision rewires spare cells and revision read gates on the released base"

# ------------------------------------------------------------------------------
# Targets of the change
# ------------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

# The kit's extra DRC rules run on one core and take over half an hour on this
# die; a release of a block over 10,000 cells leaves them out as well. They
# run once on each release GDS (signoff/ventoux_mac_extra_rules.toml).
[decks]
extra_rules = false
