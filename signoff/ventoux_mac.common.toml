# ==============================================================================
# ventoux_mac.common.toml : sign-off settings shared by every build of the block
# ==============================================================================

# clk and aclk come from one source, edge-aligned, and are timed together
related_clocks = [["clk", "aclk"]]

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
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axi_arprot", "s_axi_awprot", "s_axi_araddr[0]", "s_axi_araddr[1]",
          "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[16]", "s_axi_wdata[17]",
          "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]",
          "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]",
          "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]",
          "s_axi_wdata[30]", "s_axi_wstrb[2]"]
reason = "AXI4-Lite protection is not used, address bits 1 and 0 select no register, and no register takes a written bit from 16 to 30, so byte lane 2 and those data bits are never stored"

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------

[[coverage.exclude]]
module = "solver"
text   = ["12'h800 : 12'h7ff"]
reason = "a quotient of 2048 needs a tap difference of 4095, so a tap at 4095, and such a pixel is invalid with no pair weight"

# ------------------------------------------------------------------------------
# Goals of the 150 MHz grade (release 1.4)
# ------------------------------------------------------------------------------

# clocks of the grade, below the specification's 7.299 and 14.598 ns
[[goal]]
figure = "period_clk_ns"
max = 6.666

[[goal]]
figure = "period_aclk_ns"
max = 13.332

# setup slack of 3% of the period at the slow corner, hold slack at the fast corner
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.2

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.1

# workload power at the typical corner: release 1.1's goal of 63.1 mW at
# 137 MHz, at the same energy per pixel
[[goal]]
figure = "power_mw"
max = 69.1
