# ==============================================================================
# spares.tcl : spare cells, clocked spare flops and revision cells
# ==============================================================================

# ------------------------------------------------------------------------------
# Rows and legal places
# ------------------------------------------------------------------------------

# Row segments by height, each {x_min x_max orient}, after the rows were cut
# round the SRAMs
proc row_segments {} {
    set segments {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    return $segments
}

proc site_width {} {
    return [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
}

proc row_height {} {
    return [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
}

# Orientation of the row segment at height y that holds x to x + width, or
# an empty string where none does
proc segment_orient {segments y x width} {
    if {![dict exists $segments $y]} { return "" }
    foreach segment [dict get $segments $y] {
        lassign $segment x_min x_max orient
        if {$x >= $x_min && $x + $width <= $x_max} { return $orient }
    }
    return ""
}

proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Boxes of the cells that no later step moves
proc firm_boxes {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} continue
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# Places cells left to right in rows from (x, y) upwards, a row holding
# at most the given width, and returns the box they fill, or an empty list
# where a row segment or a firm cell is in the way. With apply set the
# cells are placed and made FIRM.
proc pack_cells {insts x y width segments blocked apply} {
    set site [site_width]
    set height [row_height]
    set row_x $x
    set row_y $y
    set x_max $x
    foreach inst $insts {
        set cell_width [[$inst getMaster] getWidth]
        if {$row_x > $x && $row_x + $cell_width > $x + $width} {
            set row_x $x
            incr row_y $height
        }
        set orient [segment_orient $segments $row_y $row_x $cell_width]
        if {$orient eq ""} { return {} }
        set box [list $row_x $row_y [expr {$row_x + $cell_width}] [expr {$row_y + $height}]]
        foreach other $blocked {
            if {[boxes_overlap $box $other]} { return {} }
        }
        if {$apply} {
            $inst setOrient $orient
            $inst setLocation $row_x $row_y
            $inst setPlacementStatus FIRM
        }
        incr row_x $cell_width
        set x_max [expr {max($x_max, $row_x)}]
    }
    return [list $x $y $x_max [expr {$row_y + $height}]]
}

# Nearest legal place to a point for a packed set of cells: rows are tried
# outwards from the point's row, and in each row segment the start nearest
# the point. Returns {x y} or an empty list.
proc nearest_place {insts x y width segments blocked limit} {
    set x [expr {round($x)}]
    set y [expr {round($y)}]
    set site [site_width]
    set height [row_height]
    set core [[ord::get_db_block] getCoreArea]
    set base_row [expr {[$core yMin] + (($y - [$core yMin]) / $height) * $height}]
    set best {}
    for {set step 0} {$step * $height <= $limit} {incr step} {
        foreach row_y [lsort -unique [list [expr {$base_row - $step * $height}] [expr {$base_row + $step * $height}]]] {
            if {![dict exists $segments $row_y]} continue
            foreach segment [dict get $segments $row_y] {
                lassign $segment x_min x_max
                set start [expr {min(max($x - $width / 2, $x_min), $x_max - $width)}]
                set start [expr {$x_min + (($start - $x_min) / $site) * $site}]
                if {$start < $x_min} continue
                if {![llength [pack_cells $insts $start $row_y $width $segments $blocked 0]]} continue
                set distance [expr {abs($start + $width / 2 - $x) + abs($row_y - $y)}]
                if {![llength $best] || $distance < [lindex $best 0]} {
                    set best [list $distance $start $row_y]
                }
            }
        }
        if {[llength $best]} { return [lrange $best 1 2] }
    }
    return {}
}

# Place for a packed set of cells in a tile: the row nearest the tile's
# centre, tried outwards, that holds the set centred on the same x, within
# the tile. A tile whose free rows lie only in a strip beside an SRAM,
# narrower than the set, takes the set nearest its centre with the set's
# middle inside the tile. Returns {x y} or an empty list.
proc tile_place {insts x y width segments blocked tile} {
    lassign $tile x_min y_min x_max y_max
    set site [site_width]
    set height [row_height]
    set core [[ord::get_db_block] getCoreArea]
    set start [expr {round($x - $width / 2)}]
    set start [expr {[$core xMin] + (($start - [$core xMin]) / $site) * $site}]
    set rows {}
    dict for {row_y row} $segments {
        if {$row_y >= $y_min && $row_y + 2 * $height <= $y_max} {
            lappend rows [list [expr {abs($row_y + $height - $y)}] $row_y]
        }
    }
    set rows [lsort -integer -index 0 $rows]
    foreach entry $rows {
        set row_y [lindex $entry 1]
        if {$start < $x_min || $start + $width > $x_max} continue
        if {[llength [pack_cells $insts $start $row_y $width $segments $blocked 0]]} {
            return [list $start $row_y]
        }
    }

    set best {}
    foreach entry $rows {
        set row_y [lindex $entry 1]
        foreach segment [dict get $segments $row_y] {
            lassign $segment segment_min segment_max
            set low  [expr {max($segment_min, $x_min - $width / 2)}]
            set high [expr {min($segment_max, $x_max + $width / 2) - $width}]
            set start [expr {min(max($x - $width / 2, $low), $high)}]
            set start [expr {[$core xMin] + (($start - [$core xMin] + $site - 1) / $site) * $site}]
            if {$start > $high || $start + $width / 2 < $x_min || $start + $width / 2 >= $x_max} continue
            if {![llength [pack_cells $insts $start $row_y $width $segments $blocked 0]]} continue
            set distance [expr {abs($start + $width / 2 - $x) + [lindex $entry 0]}]
            if {![llength $best] || $distance < [lindex $best 0]} {
                set best [list $distance $start $row_y]
            }
        }
    }
    return [lrange $best 1 2]
}

# ------------------------------------------------------------------------------
# Tie cells of spares
# ------------------------------------------------------------------------------

proc new_tie {name level} {
    lassign [setting [expr {$level ? "TIEHI_CELL_AND_PORT" : "TIELO_CELL_AND_PORT"}]] cell port
    set block [ord::get_db_block]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$tie findITerm $port] connect $net
    return [list $tie $net]
}

# Ties the given input pins low, at most TIE_MAX_FANOUT to a tie cell, and
# returns the new tie cells
proc tie_low {prefix iterms} {
    set fanout [setting TIE_MAX_FANOUT]
    set ties {}
    for {set first 0} {$first < [llength $iterms]} {incr first $fanout} {
        lassign [new_tie "${prefix}_tielo_[llength $ties]" 0] tie net
        foreach iterm [lrange $iterms $first [expr {$first + $fanout - 1}]] {
            $iterm connect $net
        }
        lappend ties $tie
    }
    return $ties
}

proc input_iterms {inst} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

# ------------------------------------------------------------------------------
# Metal-revision cells
# ------------------------------------------------------------------------------

# Each bit's tie-low and tie-high cells abut in one row with the read gate
# beside them, the four bits in adjacent rows where the read gates were
# placed, so a later revision moves a gate input from one tie to the other
# on Metal1 and Metal2.
proc place_revision_cells {} {
    set block [ord::get_db_block]
    set bits {}
    set xs {}
    set ys {}
    for {set bit 0} {$bit < 4} {incr bit} {
        set prefix "u_register_file.u_revision_$bit"
        set cells {}
        foreach name {u_low u_high u_read} {
            set inst [$block findInst "$prefix.$name"]
            if {$inst eq "NULL"} { error "no metal-revision cell $prefix.$name" }
            lappend cells $inst
        }
        lassign [inst_center [lindex $cells 2]] x y
        lappend xs $x
        lappend ys $y
        lappend bits $cells
    }

    set segments [row_segments]
    set blocked [firm_boxes]
    set cells [concat {*}$bits]
    set width 0
    foreach inst [lindex $bits 0] { incr width [[$inst getMaster] getWidth] }
    set place [nearest_place $cells [mean $xs] [mean $ys] $width $segments $blocked 100000]
    if {![llength $place]} { error "no room for the metal-revision cells" }
    pack_cells $cells {*}$place $width $segments $blocked 1
    foreach inst $cells {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
    }
    puts [format "Metal-revision cells: 4 bits at (%.2f, %.2f) um" \
        [expr {[lindex $place 0] / double([$block getDbUnitsPerMicron])}] \
        [expr {[lindex $place 1] / double([$block getDbUnitsPerMicron])}]]
}

# ------------------------------------------------------------------------------
# Clocked spare flops
# ------------------------------------------------------------------------------

# Spare scan flops that the tree builds and balances like any register, so
# that a metal fix can take one without adding a sink to a clock leaf. Each
# stands beside the instances it is meant for, on its clock's free net, with
# data tied low and reset tied inactive; stitching adds them to a chain.
proc add_clocked_spares {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster [setting SPARE_FLOP]]
    set segments [row_segments]
    foreach {clock near count} [setting CLOCKED_SPARES] {
        set xs {}
        set ys {}
        foreach inst [$block getInsts] {
            if {![string match "$near.*" [$inst getName]]} continue
            if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
            lassign [inst_center $inst] x y
            lappend xs $x
            lappend ys $y
        }
        if {![llength $xs]} { error "no registers of $near for the spare flops of $clock" }

        set clock_net [[$block findBTerm $clock] getNet]
        set flops {}
        for {set index 0} {$index < $count} {incr index} {
            set name "spare_${clock}_$index"
            set flop [odb::dbInst_create $block $master $name]
            [$flop findITerm CLK] connect $clock_net
            lassign [new_tie "${name}_tiehi" 1] tie net
            [$flop findITerm RESET_B] connect $net
            lappend flops $flop $tie {*}[tie_low $name [list [$flop findITerm D]]]
        }
        set width 0
        foreach inst $flops { incr width [[$inst getMaster] getWidth] }
        set width [expr {$width / $count + [site_width]}]
        set place [nearest_place $flops [mean $xs] [mean $ys] $width $segments [firm_boxes] 100000]
        if {![llength $place]} { error "no room for the spare flops of $clock" }
        pack_cells $flops {*}$place $width $segments [firm_boxes] 1
        puts [format "Clocked spares: %d on %s beside %s, at (%.2f, %.2f) um" $count $clock $near \
            [expr {[lindex $place 0] / double([$block getDbUnitsPerMicron])}] \
            [expr {[lindex $place 1] / double([$block getDbUnitsPerMicron])}]]
    }
}

# ------------------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------------------

# Groups stand at the centres of equal tiles of the core. The tiles are at
# most 0.9 x sqrt(2) x SPARE_REACH on a side, so every point of a tile lies
# within 0.9 x SPARE_REACH of its centre. A group whose centre falls on an
# SRAM moves up or down to the nearest rows of its tile, which puts it into
# the channel between two SRAMs where the tile holds one; a tile with no
# free rows under its centre gets no group, since the tiles beside it reach
# its rows.
proc add_spare_groups {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set reach [expr {[setting SPARE_REACH] * $dbu}]
    set tile_limit [expr {0.9 * sqrt(2.0) * $reach}]
    set core_width  [expr {[$core xMax] - [$core xMin]}]
    set core_height [expr {[$core yMax] - [$core yMin]}]
    set columns [expr {int(ceil($core_width / $tile_limit))}]
    set rows    [expr {int(ceil($core_height / $tile_limit))}]
    set tile_x  [expr {$core_width / double($columns)}]
    set tile_y  [expr {$core_height / double($rows)}]

    set cell_list {}
    foreach {cell count} [setting SPARE_CELLS] {
        regsub {^sg13g2_} $cell {} kind
        regsub {_[0-9]+$} $kind {} kind
        if {$kind eq "sdfrbpq"} { set kind flop }
        if {$kind eq "antennanp"} { set kind diode }
        for {set index 0} {$index < $count} {incr index} {
            lappend cell_list [expr {$count > 1 ? "${kind}_$index" : $kind}] $cell
        }
    }

    set segments [row_segments]
    set blocked [firm_boxes]
    set group 0
    set cells 0
    set area 0.0
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {round([$core xMin] + ($column + 0.5) * $tile_x)}]
            set y [expr {round([$core yMin] + ($row + 0.5) * $tile_y)}]

            set insts {}
            set low_pins {}
            foreach {kind cell} $cell_list {
                set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "spare_g${group}_$kind"]
                lappend insts $inst
            }
            set flop [$block findInst "spare_g${group}_flop"]
            lassign [new_tie "spare_g${group}_tiehi" 1] high high_net
            [$flop findITerm RESET_B] connect $high_net
            foreach inst $insts {
                foreach iterm [input_iterms $inst] {
                    if {[$iterm getNet] eq "NULL"} { lappend low_pins $iterm }
                }
            }
            set ties [tie_low "spare_g$group" $low_pins]
            set insts [concat $insts $ties [list $high]]

            set width 0
            foreach inst $insts { incr width [[$inst getMaster] getWidth] }
            set width [expr {(($width / 2 + [site_width] - 1) / [site_width] + 1) * [site_width]}]
            set tile [list [expr {round([$core xMin] + $column * $tile_x)}] \
                           [expr {round([$core yMin] + $row * $tile_y)}] \
                           [expr {round([$core xMin] + ($column + 1) * $tile_x)}] \
                           [expr {round([$core yMin] + ($row + 1) * $tile_y)}]]
            set place [tile_place $insts $x $y $width $segments $blocked $tile]
            if {![llength $place]} {
                foreach inst $insts {
                    foreach iterm [$inst getITerms] {
                        set net [$iterm getNet]
                        $iterm disconnect
                        if {$net ne "NULL" && ![llength [$net getITerms]]} { odb::dbNet_destroy $net }
                    }
                    odb::dbInst_destroy $inst
                }
                continue
            }
            set box [pack_cells $insts {*}$place $width $segments $blocked 1]
            lappend blocked $box

            # Only the flop stays free of dont-touch, since the tree builder
            # stops on a dont-touch flop
            foreach inst $insts {
                if {$inst ne $flop} { $inst setDoNotTouch 1 }
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} { [$iterm getNet] setDoNotTouch 1 }
                }
                set master [$inst getMaster]
                set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
                incr cells
            }
            incr group
        }
    }
    puts [format "Spare groups: %d on tiles of %.1f x %.1f um (%d x %d), %d cells, %.0f um2" \
        $group [expr {$tile_x / $dbu}] [expr {$tile_y / $dbu}] $columns $rows $cells $area]
}
