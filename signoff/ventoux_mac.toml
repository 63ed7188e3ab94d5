# ==============================================================================
# ventoux_mac.toml : sign-off configuration of the block
# ==============================================================================

include = "signoff/ventoux_mac.limits.toml"
design  = "design.json"

# clk and aclk come from one source, edge-aligned, and are timed together
related_clocks = [["clk", "aclk"]]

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

# ------------------------------------------------------------------------------
# Port budgets beyond the specification's
# ------------------------------------------------------------------------------

# Reset pins, timed like the interface of their clock
[[timing.port]]
name     = "rst_n"
input_ns = [0.0, 3.65]

[[timing.port]]
name     = "aresetn"
input_ns = [0.0, 7.3]

# Scan ports in functional mode, where they carry no data
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 2.9]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 2.9]

# Functional ports in scan shift, with their functional budgets
[[timing.port]]
name      = "pix_*"
modes     = ["shift"]
input_ns  = [0.0, 3.65]

[[timing.port]]
name      = "res_*"
modes     = ["shift"]
output_ns = [0.0, 2.9]

[[timing.port]]
name      = "xw_*"
modes     = ["shift"]
input_ns  = [0.0, 2.55]
output_ns = [0.0, 2.55]

[[timing.port]]
name      = "xe_*"
modes     = ["shift"]
input_ns  = [0.0, 2.55]
output_ns = [0.0, 2.55]

[[timing.port]]
name      = "s_axi_*"
modes     = ["shift"]
input_ns  = [0.0, 7.3]
output_ns = [0.0, 7.3]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are put in after the floorplan, and the RTL ties scan_out low"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "aresetn"]
modes  = ["func"]
reason = "reset pins, asserted asynchronously, each sampled by the two flops of reset_sync"


# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------

[[coverage.exclude]]
module = "solver"
text   = ["12'h800 : 12'h7ff"]
reason = "a quotient of 2048 needs a tap difference of 4095, so a tap at 4095, and such a pixel is invalid with no pair weight"

[[coverage.exclude]]
module = "reset_sync"
text   = ["test_mode ? reset_pin_n : second_q"]
reason = "test_mode is 0 in functional operation; the scan shift simulation covers the bypass"
