# ==============================================================================
# pnr_settings.tcl : repair settings of the back-end stages
# ==============================================================================

# Repairs would otherwise buffer nets against crosstalk that no limit of the
# block asks for, at inputs of the SRAMs and over them among others.
set_signoff_parts -noise_cures 0

# Twin nets routed alike: within the layers given and to the length of the
# longest of them, less the tolerance in microns. An empty layer range
# leaves the nets on every routing layer.
proc match_net_routes {layers tolerance nets} {
    set options [list -match_length $tolerance]
    if {$layers ne ""} { lappend options -layers $layers }
    set_net_routing {*}$options [get_nets $nets]
}
