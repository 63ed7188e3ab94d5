# ==============================================================================
# long_nets.tcl : routed nets over a length, beside their pins' span
# ==============================================================================

source [file join [file dirname [info script]] check_common.tcl]

# Centre of each pin of a net, terminals and ports alike
proc pin_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $points
}

# Sum of the wire's path segments, vias aside
proc wire_length {wire} {
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path  [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set length 0
    while {[$paths getNextPath $path]} {
        set point [$path cget -point]
        set x [$point getX]
        set y [$point getY]
        while {[$paths getNextShape $shape]} {
            set point [$shape cget -point]
            set length [expr {$length + abs([$point getX] - $x) + abs([$point getY] - $y)}]
            set x [$point getX]
            set y [$point getY]
        }
    }
    return $length
}

proc driver_name {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return "port [$bterm getName]" }
    }
    return "none"
}

run_check long_nets {
    set limit  [setting LONG_NET_LENGTH]
    set detour [setting LONG_NET_DETOUR]
    set design [require_file [setting CHECK_DESIGN] "routed DEF"]
    set report [setting LONG_NET_REPORT]
    read_technology
    read_def $design

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set rows {}
    set routed 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        incr routed
        set length [expr {[wire_length $wire] / double($dbu)}]
        if {$length <= $limit} continue

        set points [pin_points $net]
        set xs [lmap point $points { lindex $point 0 }]
        set ys [lmap point $points { lindex $point 1 }]
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                         + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        lappend rows [list [$net getName] $length $span [llength $points] [driver_name $net]]
    }
    if {$routed == 0} { error "$design holds no routed net" }

    set rows [lsort -real -decreasing -index 1 $rows]
    set detoured 0
    set channel [open $report w]
    puts $channel "# Written by scripts/long_nets.tcl from $design"
    puts $channel [format "# %d of %d routed signal nets over %.0f um; detour is length over pin span" \
        [llength $rows] $routed $limit]
    puts $channel [format "%-9s %-9s %-7s %-5s %-60s %s" length span detour pins net driver]
    foreach row $rows {
        lassign $row name length span pins driver
        set ratio [expr {$span > 0 ? $length / $span : 0.0}]
        if {$ratio > $detour} { incr detoured }
        puts $channel [format "%-9.1f %-9.1f %-7.2f %-5d %-60s %s" $length $span $ratio $pins $name $driver]
    }
    close $channel

    note [format "%d nets over %.0f um, %d of them longer than %.1f times their pin span, listed in %s" \
        [llength $rows] $limit $detoured $detour $report]
    if {[llength $rows]} {
        lassign [lindex $rows 0] name length span
        note [format "longest %s, %.1f um for pins %.1f um apart" $name $length $span]
    }
}
