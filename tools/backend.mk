# ==============================================================================
# backend.mk : tool options of the clock tree and routing stages
# ==============================================================================

# The tree builder spends skew on timing unless a limit bounds it
CTS_TOOL_OPTIONS  = -max_skew $(CTS_MAX_SKEW)

# Settings of the place-and-route tool read by each back-end stage
PNR_SETTINGS_TCL := tools/pnr_settings.tcl

# Hold repair by default also pads endpoints that already meet its margin,
# to about 0.14 ns, as a reserve for coupling (RSZ-9495). Every stage's
# margin already covers what it needs, so only the endpoints below it are
# repaired, at the tree and at global route as in the ECO.
HOLD_REPAIR_OPTIONS := -hold_missed_only

# Its timer settings for the session that writes the timing models
PNR_VIEW_SETTINGS_TCL := tools/view_settings.tcl

export CTS_TOOL_OPTIONS PNR_SETTINGS_TCL PNR_VIEW_SETTINGS_TCL HOLD_REPAIR_OPTIONS
