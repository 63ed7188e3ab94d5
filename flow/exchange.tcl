# ==============================================================================
# exchange.tcl : mirrored exchange registers and their clock branch
# ==============================================================================

# ------------------------------------------------------------------------------
# Registers beside their pins
# ------------------------------------------------------------------------------

# {side bit direction} of an exchange register, or {} for any other instance
proc exchange_register_key {name} {
    if {[regexp {x([we])_(in|out)_q\\?\[([0-9]+)\\?\]} $name -> side direction bit]} {
        return [list $side $bit $direction]
    }
    return {}
}

proc exchange_registers {} {
    set registers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_exchange_register [$inst getName]]} continue
        lappend registers $inst
    }
    return $registers
}

# Orientation of a cell mirrored about the die's vertical center line
proc mirrored_orient {orient} {
    return [dict get {R0 MY MX R180 MY R0 R180 MX} $orient]
}

# Each bit's input and output register sit in one row, the input register
# nearest the edge, in the row level with the bit's two pins. The east side
# is the west side mirrored about the die's vertical center line, cell for
# cell, so that both halves of the exchange clock branch see the same loads.
# The registers are placed FIRM before global placement.
proc place_exchange_registers {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set core  [$block getCoreArea]
    set die_width [expr {[$die xMax] + [$die xMin]}]
    set site  [[[lindex [$block getRows] 0] getSite] getWidth]

    set registers {}
    foreach inst [exchange_registers] {
        dict set registers {*}[exchange_register_key [$inst getName]] $inst
    }
    foreach side {w e} {
        if {[dict size [dict get $registers $side]] != 33} {
            error "expected 33 exchange bits on side $side"
        }
    }

    # Rows by height
    set rows [lsort -integer -index 0 [lmap row [$block getRows] {
        list [lindex [$row getOrigin] 1] [$row getOrient]
    }]]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

    # Bits in order of their pins' height, from the bottom
    set bits {}
    foreach bit [dict keys [dict get $registers w]] {
        set ys {}
        foreach port [list "xw_in\[$bit\]" "xw_out\[$bit\]"] {
            set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend bits [list $bit [mean $ys]]
    }
    set bits [lsort -real -index 1 $bits]

    # The middle bit's row is the one level with its pins
    set middle [lindex $bits [expr {[llength $bits] / 2}] 1]
    set middle_row 0
    foreach row $rows {
        if {abs([lindex $row 0] + $row_height / 2 - $middle) <
            abs([lindex [lindex $rows $middle_row] 0] + $row_height / 2 - $middle)} {
            set middle_row [lsearch -exact $rows $row]
        }
    }
    set first_row [expr {$middle_row - [llength $bits] / 2}]

    # Columns from the west edge of the core, in whole sites
    set width 0
    foreach inst [exchange_registers] {
        set width [expr {max($width, [[$inst getMaster] getWidth])}]
    }
    set gap [expr {round([setting EXCHANGE_EDGE_GAP] * $dbu / double($site)) * $site}]
    set column_in  [expr {[$core xMin] + $gap}]
    set column_out [expr {$column_in + $width}]

    set index 0
    foreach pair $bits {
        set bit [lindex $pair 0]
        lassign [lindex $rows [expr {$first_row + $index}]] y orient
        foreach direction {in out} x [list $column_in $column_out] {
            set west [dict get $registers w $bit $direction]
            set east [dict get $registers e $bit $direction]
            $west setOrient $orient
            $west setLocation $x $y
            $east setOrient [mirrored_orient $orient]
            $east setLocation [expr {$die_width - $x - [[$east getMaster] getWidth]}] $y
            $west setPlacementStatus FIRM
            $east setPlacementStatus FIRM
        }
        incr index
    }
    puts [format "Exchange registers: rows %d to %d, columns at %.2f and %.2f um" $first_row \
        [expr {$first_row + $index - 1}] [expr {$column_in / double($dbu)}] [expr {$column_out / double($dbu)}]]
}

# ------------------------------------------------------------------------------
# Clock branch
# ------------------------------------------------------------------------------

# Places a new cell at a point given for the west side, and its twin at the
# mirrored point on the east side. Both points are snapped to whole sites.
proc place_mirrored {west east x y} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set die_width [expr {[$die xMax] + [$die xMin]}]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set x [expr {[$core xMin] + round(($x - [$core xMin]) / double($site)) * $site}]
    set orient [row_orient $y]
    $west setOrient $orient
    $west setLocation $x $y
    $east setOrient [mirrored_orient $orient]
    $east setLocation [expr {$die_width - $x - [[$east getMaster] getWidth]}] $y
    $west setPlacementStatus FIRM
    $east setPlacementStatus FIRM
}

proc row_orient {y} {
    foreach row [[ord::get_db_block] getRows] {
        if {[lindex [$row getOrigin] 1] == $y} { return [$row getOrient] }
    }
    error "no row starts at $y"
}

proc row_of {y} {
    set block [ord::get_db_block]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set base [[$block getCoreArea] yMin]
    return [expr {$base + round(($y - $base) / double($height)) * $height}]
}

proc new_cell {cell name} {
    set block [ord::get_db_block]
    return [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
}

proc connect_cell {inst input output} {
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
}

# The exchange registers hang on a branch of their own, built as two
# mirrored halves: a branch buffer at the die's vertical center line drives
# one net to a repeater in each half, and each half continues through a
# side driver and mid buffers to leaf buffers beside the registers, three
# rows to a leaf. Every cell of the east half is the mirror image of its
# west twin, with the same cell, load and wire length, so the halves match
# by construction. The branch is fed from a tap on the clock port's net
# through a chain of delay cells, sized so that the registers' mean arrival
# meets the target. Returns the cells made.
proc build_exchange_tree {target tolerance} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set die_width [expr {[$die xMax] + [$die xMin]}]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set clock_net [[$block findBTerm [setting PIXEL_CLOCK]] getNet]

    # Registers of each side, bottom row first
    set sides {}
    foreach inst [exchange_registers] {
        set side [lindex [exchange_register_key [$inst getName]] 0]
        dict lappend sides $side [list [lindex [$inst getLocation] 1] [$inst getName] $inst]
    }
    set cells {}
    set pins {}
    dict for {side entries} $sides {
        set entries [lsort -integer -index 0 [lsort -index 1 $entries]]
        dict set sides $side [lmap entry $entries { lindex $entry 2 }]
        foreach inst [dict get $sides $side] {
            lappend pins [get_pins "[$inst getName]/CLK"]
        }
    }

    # The west registers' inner edge, from which the branch cells step inwards
    set inner 0
    foreach inst [dict get $sides w] {
        set inner [expr {max($inner, [[$inst getBBox] xMax])}]
    }
    set step [expr {round([setting EXCHANGE_TREE_STEP] * $dbu / double($site)) * $site}]
    set rows_per_leaf [setting EXCHANGE_LEAF_ROWS]

    # Leaves, three rows of registers each
    global_route -start_incremental
    set leaves {w {} e {}}
    set west_regs [dict get $sides w]
    set east_regs [dict get $sides e]
    set group [expr {$rows_per_leaf * 2}]
    for {set first 0; set index 0} {$first < [llength $west_regs]} {incr first $group; incr index} {
        set west_group [lrange $west_regs $first [expr {$first + $group - 1}]]
        set east_group [lrange $east_regs $first [expr {$first + $group - 1}]]
        set ys [lmap inst $west_group { lindex [$inst getLocation] 1 }]
        set west [new_cell [setting EXCHANGE_LEAF_BUFFER] exchange_clock_leaf_w_$index]
        set east [new_cell [setting EXCHANGE_LEAF_BUFFER] exchange_clock_leaf_e_$index]
        set west_net [odb::dbNet_create $block exchange_net_leaf_w_$index]
        set east_net [odb::dbNet_create $block exchange_net_leaf_e_$index]
        [$west findITerm X] connect $west_net
        [$east findITerm X] connect $east_net
        foreach inst $west_group { [$inst findITerm CLK] connect $west_net }
        foreach inst $east_group { [$inst findITerm CLK] connect $east_net }
        place_mirrored $west $east $inner [row_of [mean $ys]]
        dict lappend leaves w $west
        dict lappend leaves e $east
        lappend cells $west $east
    }

    # Mid buffers, each over an even share of the leaves
    set leaf_count [llength [dict get $leaves w]]
    set mid_count [expr {($leaf_count + [setting CTS_CLUSTER_SIZE] - 1) / [setting CTS_CLUSTER_SIZE] + 1}]
    set mids {w {} e {}}
    for {set index 0} {$index < $mid_count} {incr index} {
        set from [expr {$index * $leaf_count / $mid_count}]
        set to   [expr {($index + 1) * $leaf_count / $mid_count - 1}]
        set west [new_cell [setting EXCHANGE_MID_BUFFER] exchange_clock_mid_w_$index]
        set east [new_cell [setting EXCHANGE_MID_BUFFER] exchange_clock_mid_e_$index]
        set west_net [odb::dbNet_create $block exchange_net_mid_w_$index]
        set east_net [odb::dbNet_create $block exchange_net_mid_e_$index]
        [$west findITerm X] connect $west_net
        [$east findITerm X] connect $east_net
        set ys {}
        foreach leaf [lrange [dict get $leaves w] $from $to] {
            [$leaf findITerm A] connect $west_net
            lappend ys [lindex [$leaf getLocation] 1]
        }
        foreach leaf [lrange [dict get $leaves e] $from $to] {
            [$leaf findITerm A] connect $east_net
        }
        place_mirrored $west $east [expr {$inner + $step}] [row_of [mean $ys]]
        dict lappend mids w $west
        dict lappend mids e $east
        lappend cells $west $east
    }

    # Side drivers and repeaters
    set all_ys [lmap inst $west_regs { lindex [$inst getLocation] 1 }]
    set band_row [row_of [mean $all_ys]]
    set drivers {}
    foreach kind {side repeater} x [list [expr {$inner + 2 * $step}] \
                                         [expr {($inner + 2 * $step + $die_width / 2) / 2}]] {
        set west [new_cell [setting EXCHANGE_TRUNK_BUFFER] exchange_clock_${kind}_w]
        set east [new_cell [setting EXCHANGE_TRUNK_BUFFER] exchange_clock_${kind}_e]
        place_mirrored $west $east $x $band_row
        dict set drivers $kind [list $west $east]
        lappend cells $west $east
    }
    foreach side {w e} position {0 1} {
        set driver [lindex [dict get $drivers side] $position]
        set net [odb::dbNet_create $block exchange_net_side_$side]
        [$driver findITerm X] connect $net
        foreach mid [dict get $mids $side] { [$mid findITerm A] connect $net }
        set repeater [lindex [dict get $drivers repeater] $position]
        set net [odb::dbNet_create $block exchange_net_trunk_$side]
        [$repeater findITerm X] connect $net
        [$driver findITerm A] connect $net
    }

    # Branch buffer on the center line, driving both repeaters on one net
    set branch [new_cell [setting EXCHANGE_TRUNK_BUFFER] exchange_clock_branch]
    set width [[$branch getMaster] getWidth]
    set x [expr {[[$block getCoreArea] xMin] + round(($die_width / 2 - $width / 2 - [[$block getCoreArea] xMin]) / double($site)) * $site}]
    $branch setOrient [row_orient $band_row]
    $branch setLocation $x $band_row
    $branch setPlacementStatus FIRM
    set net [odb::dbNet_create $block exchange_net_branch]
    [$branch findITerm X] connect $net
    foreach repeater [dict get $drivers repeater] { [$repeater findITerm A] connect $net }
    lappend cells $branch

    # Tap on the port's net, and the head net into the branch buffer
    set tap [new_cell [setting SRAM_CLOCK_DRIVER] exchange_clock_tap]
    set head [odb::dbNet_create $block exchange_net_head]
    [$tap findITerm X] connect $head
    [$branch findITerm A] connect $head
    set source [net_driver $clock_net]
    if {$source ne "NULL"} {
        $tap setLocation {*}[[$source getInst] getLocation]
    } else {
        set box [[lindex [[$block findBTerm [setting PIXEL_CLOCK]] getBPins] 0] getBBox]
        $tap setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [[$block getCoreArea] yMax]
    }
    $tap setPlacementStatus PLACED
    [$tap findITerm A] connect $clock_net
    lappend cells $tap
    match_exchange_routes
    global_route -end_incremental
    estimate_parasitics -global_routing

    set measure [list mean_pin_arrival slow $pins]
    lappend cells {*}[grow_delay_chain $head [setting ROOT_DELAY_CELLS] $measure $target $tolerance \
        [microns [$branch getLocation]] exchange_clock_delay]
    puts [format "Exchange branch: mean %.3f ns, spread %.3f ns" [{*}$measure] [arrival_spread $pins]]
    return $cells
}

# Each net of the west half with its east twin
proc exchange_twin_nets {} {
    set block [ord::get_db_block]
    set pairs {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {![regexp {^(exchange_net_[a-z]+)_w(.*)$} $name -> stem rest]} continue
        lappend pairs [list $name ${stem}_e$rest]
    }
    return $pairs
}

# The twin nets of both halves are asked to route alike, the trunk and side
# nets on the upper layers, where the router takes such a request. The
# branch net, which joins the halves, keeps to the upper layers as well.
proc match_exchange_routes {} {
    if {![llength [info commands match_net_routes]]} {
        puts "Exchange branch: the router takes no request to route nets alike"
        return
    }
    set upper [setting EXCHANGE_TRUNK_LAYERS]
    set tolerance [setting EXCHANGE_MATCH_TOLERANCE]
    foreach pair [exchange_twin_nets] {
        set layers [expr {[regexp {_(trunk|side)_} [lindex $pair 0]] ? $upper : ""}]
        match_net_routes $layers $tolerance $pair
    }
    match_net_routes $upper $tolerance exchange_net_branch
    puts "Exchange branch: [llength [exchange_twin_nets]] twin nets routed alike"
}

# Mean and spread of the exchange registers at one corner, each side alone
# and all together
proc report_exchange_branch {corner} {
    set sides {}
    foreach inst [exchange_registers] {
        set side [lindex [exchange_register_key [$inst getName]] 0]
        dict lappend sides $side [lindex [clock_arrival [get_pins "[$inst getName]/CLK"] $corner] 1]
    }
    set all {}
    dict for {side arrivals} $sides {
        puts [format "Exchange %s side at %s: mean %.3f ns, %.3f to %.3f ns" $side $corner [mean $arrivals] \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
        lappend all {*}$arrivals
    }
    puts [format "Exchange registers at %s: spread %.3f ns" $corner \
        [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
}
