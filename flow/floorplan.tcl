# ==============================================================================
# floorplan.tcl : outline, SRAM column, pins and power grid
# ==============================================================================

source flow/common.tcl
source flow/ties.tcl
source flow/scan_replace.tcl

read_libraries
read_verilog [setting SYNTH_NETLIST]
link_design [setting DESIGN_TOP]
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Netlist that the floorplan places
# ------------------------------------------------------------------------------

# Flops become scan flops and tie cells are split before the outline is sized,
# so the outline counts both.
replace_scan_flops
split_tie_nets

set sram_master [setting SRAM_MASTER]
set cell_area  0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] eq $sram_master} { lappend srams $inst }
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set orientations [setting SRAM_ORIENTATIONS]
if {[llength $srams] != [llength $orientations]} {
    error "expected [llength $orientations] instances of $sram_master, found [llength $srams]"
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Die height is exactly DIE_ASPECT_RATIO times its width, and the core lies
# fixed margins inside it, on the site grid across and on the row grid up.
# The width solves (w - 2mx)(r w - 2my) = area / utilization and is rounded up
# to a step that keeps both sides of the die on the routing grid.
set utilization [expr {[setting CORE_UTILIZATION] / 100.0}]
set ratio       [setting DIE_ASPECT_RATIO]
lassign [setting CORE_MARGIN] margin_x margin_y
set core_need   [expr {($cell_area + $macro_area) / $utilization}]

set a [expr {$ratio}]
set b [expr {-2.0 * ($margin_y + $ratio * $margin_x)}]
set c [expr {4.0 * $margin_x * $margin_y - $core_need}]
set width  [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set step   0.96
set width  [expr {ceil($width / $step) * $step}]

# The outline is frozen with the RTL: the width that the final netlist gave
# stands from then on, and the utilization line below shows any drift.
if {[info exists ::env(DIE_WIDTH)] && $::env(DIE_WIDTH) ne ""} {
    puts [format "Outline frozen at width %.2f um (netlist alone gives %.2f um)" $::env(DIE_WIDTH) $width]
    set width $::env(DIE_WIDTH)
}
set height [expr {$width * $ratio}]

initialize_floorplan \
    -die_area  [list 0 0 $width $height] \
    -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]] \
    -site [setting PLACE_SITE]

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

puts [format "Die %.2f x %.2f um, core %.2f x %.2f um" $width $height \
    [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
puts [format "Cells %.0f um2, macros %.0f um2, utilization %.1f %%" $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Tracks on the cells' grid: 0.48 um across vertical layers, 0.42 um across
# horizontal ones; the platform's top metal tracks stay.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ------------------------------------------------------------------------------
# SRAM column
# ------------------------------------------------------------------------------

# The column stands against the west core edge below the north band, its
# SRAMs from the top in instance order with the orientations of
# SRAM_ORIENTATIONS. The pins lie on the bottom edge in R0, so an R0 macro
# above an MX macro faces it across a channel, and an MX macro above an R0
# macro stands back to back with it. Two-port: S0 R0, S1 MX, S2 R0, S3 MX,
# S4 R0, so S4 faces the south band.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
proc snap_row {y} {
    return [expr {$::core_y0 + floor(($y - $::core_y0) / $::row_height) * $::row_height}]
}

set north_band [expr {[setting NORTH_BAND_SHARE] * ($core_y1 - $core_y0)}]
set channel    [setting SRAM_CHANNEL]
set back_gap   [setting SRAM_BACK_GAP]
set sram_height [expr {[[[lindex $srams 0] getMaster] getHeight] / double($dbu)}]

set srams [lmap pair [lsort -dictionary -index 0 [lmap sram $srams { list [$sram getName] $sram }]] {
    lindex $pair 1
}]
set top [expr {$core_y1 - $north_band}]
set gaps {}
foreach upper [lrange $orientations 0 end-1] lower [lrange $orientations 1 end] {
    lappend gaps [expr {$upper eq "R0" && $lower eq "MX" ? $channel : $back_gap}]
}
foreach sram $srams orientation $orientations gap [concat $gaps 0] {
    set y [snap_row [expr {$top - $sram_height}]]
    place_macro -macro_name [$sram getName] -location [list $core_x0 $y] -orientation $orientation -exact
    puts [format "%s %s at (%.2f, %.2f)" [$sram getName] $orientation $core_x0 $y]
    set top [expr {$y - $gap}]
}
set column_bottom $top
puts [format "SRAM column from %.2f to %.2f um, south band %.2f um" \
    $column_bottom [expr {$core_y1 - $north_band}] [expr {$column_bottom - $core_y0}]]

set halo [setting MACRO_PLACE_HALO]
cut_rows -halo_width_x $halo -halo_width_y $halo

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc port_names {pattern} {
    return [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
}

# Pins of one group spread over a stretch of an edge, centred, at most a given
# number of tracks apart
proc place_edge_pins {names edge from to tracks} {
    set count [llength $names]
    switch $edge {
        north - south { set layer Metal2; set pitch 0.48; set size {0.20 1.00} }
        west  - east  { set layer Metal3; set pitch 0.42; set size {1.00 0.20} }
    }
    set fit [expr {max(1, int(($to - $from) / ($count * $pitch)))}]
    set spacing [expr {min($tracks, $fit) * $pitch}]
    set center [expr {($from + $to) / 2.0}]
    set first [expr {round(($center - ($count - 1) * $spacing / 2.0) / $pitch) * $pitch}]
    foreach name $names {
        switch $edge {
            north { set location [list $first [expr {$::height - 0.5}]] }
            south { set location [list $first 0.5] }
            west  { set location [list 0.5 $first] }
            east  { set location [list [expr {$::width - 0.5}] $first] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        set first [expr {$first + $spacing}]
    }
}

set north_tracks [setting PIN_TRACKS_NORTH]
set south_tracks [setting PIN_TRACKS_SOUTH]
set side_tracks  [setting PIN_TRACKS_SIDE]

# North edge, west to east: AXI4-Lite with its clock and reset over the
# register file, the pixel input with clk and rst_n in its middle, then scan.
set axi_pins [concat [port_names s_axi_aw*] [port_names s_axi_w*] [port_names s_axi_b*] \
    [port_names s_axi_ar*] [port_names s_axi_r*] aclk aresetn]
set pixel_data [port_names pix_data*]
set half [expr {[llength $pixel_data] / 2}]
set pixel_pins [concat [lrange $pixel_data 0 [expr {$half - 1}]] clk rst_n pix_valid pix_sof pix_sol \
    [lrange $pixel_data $half end]]
set scan_pins [concat test_mode scan_en [port_names scan_in*] [port_names scan_out*]]

place_edge_pins $axi_pins   north [expr {0.03 * $width}] [expr {0.33 * $width}] $north_tracks
place_edge_pins $pixel_pins north [expr {0.34 * $width}] [expr {0.72 * $width}] $north_tracks
place_edge_pins $scan_pins  north [expr {0.76 * $width}] [expr {0.96 * $width}] $north_tracks

# South edge: results under the east part of the south band
set result_pins [concat [port_names res_phase*] [port_names res_amp*] [port_names res_conf*] \
    [port_names res_class*] res_valid res_sof res_sol]
place_edge_pins $result_pins south [expr {0.45 * $width}] [expr {0.95 * $width}] $south_tracks

# West and east edges: the exchange links in the north band. Each west input
# faces the east output of the same bit at exactly the same height, and each
# west output the east input, so that abutted instances meet pin to pin.
set west_pins {}
set east_pins {}
for {set bit 32} {$bit >= 0} {incr bit -1} {
    lappend west_pins "xw_out\[$bit\]" "xw_in\[$bit\]"
    lappend east_pins "xe_in\[$bit\]"  "xe_out\[$bit\]"
}
set band_bottom [expr {$core_y1 - $north_band}]
place_edge_pins $west_pins west $band_bottom $core_y1 $side_tracks
place_edge_pins $east_pins east $band_bottom $core_y1 $side_tracks

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

source [setting PDN_TCL]

# ------------------------------------------------------------------------------
# Checks and checkpoint
# ------------------------------------------------------------------------------

foreach net {VDD VSS} {
    check_power_grid -net $net
}
report_design_area
save_stage floorplan
