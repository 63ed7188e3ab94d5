# ==============================================================================
# ventoux_mac.single_port.toml : sign-off settings of the single-port variant
# ==============================================================================

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

# Read bit 19 carries the sixth macro's self-test FAIL in this variant
[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]", "s_axi_rdata[20]", "s_axi_rdata[21]",
          "s_axi_rdata[22]", "s_axi_rdata[23]", "s_axi_rdata[24]", "s_axi_rdata[25]",
          "s_axi_rdata[26]", "s_axi_rdata[27]", "s_axi_rdata[28]", "s_axi_rdata[29]",
          "s_axi_rdata[30]"]
reason = "responses are OKAY or SLVERR only, and no register reads a bit from 20 to 30, so those read data bits are always 0"
