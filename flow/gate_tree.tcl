# ==============================================================================
# gate_tree.tcl : clock tree between the root gate and its gates
# ==============================================================================

# ------------------------------------------------------------------------------
# Gates
# ------------------------------------------------------------------------------

proc is_clock_gate {inst} {
    return [expr {[[$inst getMaster] getName] eq [setting CLOCK_GATE_CELL]}]
}

proc is_gate_delay {inst} {
    return [string match gate_clock_delay* [$inst getName]]
}

# Trunk, group buffers and delay cells
proc is_gate_tree_cell {inst} {
    return [string match gate_clock_* [$inst getName]]
}

# Clock gates on the buffer tree below a net
proc tree_gates {net} {
    set gates {}
    foreach tree_net [tree_nets $net] {
        foreach iterm [$tree_net getITerms] {
            if {[$iterm isInputSignal] && [is_clock_gate [$iterm getInst]]} {
                lappend gates [$iterm getInst]
            }
        }
    }
    return $gates
}

# The one gate whose tree drives other gates
proc root_gate {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_clock_gate $inst] && [llength [tree_gates [[$inst findITerm GCLK] getNet]]]} {
            return $inst
        }
    }
    error "no clock gate drives other gates"
}

# Delay cells right behind a gate, nearest first
proc gate_chain {gate} {
    set chain {}
    set net [[$gate findITerm GCLK] getNet]
    while {1} {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
        if {[llength $loads] != 1 || ![is_gate_delay [lindex $loads 0]]} break
        lappend chain [lindex $loads 0]
        set net [[[lindex $loads 0] findITerm X] getNet]
    }
    return $chain
}

# Halves a set of gates across the longer side of their bounding box until
# no group holds more than a cluster's worth
proc split_gates {gates} {
    if {[llength $gates] <= [setting CTS_CLUSTER_SIZE]} {
        return [list $gates]
    }
    set xs [lmap gate $gates { lindex [$gate getLocation] 0 }]
    set ys [lmap gate $gates { lindex [$gate getLocation] 1 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width > $height ? 0 : 1}]
    set sorted [lmap pair [lsort -integer -index 0 [lmap gate $gates {
        list [lindex [$gate getLocation] $axis] $gate }]] { lindex $pair 1 }]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_gates [lrange $sorted 0 [expr {$half - 1}]]] [split_gates [lrange $sorted $half end]]]
}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc gate_middle {gate} {
    return [midrange_pin_arrival slow [tree_sinks [[$gate findITerm GCLK] getNet]]]
}

proc trunks {} {
    set named [lmap inst [insts_named gate_clock_trunk*] { list [$inst getName] $inst }]
    return [lmap pair [lsort -dictionary -index 0 $named] { lindex $pair 1 }]
}

proc is_trunk_net {net} {
    set source [net_driver $net]
    return [expr {$source ne "NULL" && [string match gate_clock_trunk* [[$source getInst] getName]]}]
}

# The net of a trunk buffer with room for one more gate, or NULL
proc trunk_with_room {} {
    foreach trunk [trunks] {
        set net [[$trunk findITerm X] getNet]
        if {[net_has_room $net]} {
            return $net
        }
    }
    return NULL
}

# Once every trunk is full, a further trunk buffer beside the first, on the
# root gate's net, takes the next late gate, up to GATE_TREE_TRUNKS buffers
# in all
proc can_add_trunk {} {
    set first [lindex [trunks] 0]
    return [expr {[llength [trunks]] < [setting GATE_TREE_TRUNKS] && [net_has_room [[$first findITerm A] getNet]]}]
}

proc add_trunk {} {
    set first [lindex [trunks] 0]
    set index [llength [trunks]]
    set trunk [new_cell [setting GATE_TREE_TRUNK_BUFFER] gate_clock_trunk_$index]
    set net [odb::dbNet_create [ord::get_db_block] gate_net_trunk_$index]
    $net setSigType CLOCK
    connect_cell $trunk [[$first findITerm A] getNet] $net
    $trunk setLocation {*}[$first getLocation]
    $trunk setPlacementStatus PLACED
    puts "Gate tree: trunk buffer [$trunk getName] added beside [$first getName]"
    return $net
}

# Moves a gate from its group onto a trunk net, one buffer nearer the root
# gate. A group buffer left without gates is taken out.
proc lift_gate {gate} {
    set group_net [[$gate findITerm CLK] getNet]
    set trunk_net [trunk_with_room]
    if {[is_trunk_net $group_net] || ($trunk_net eq "NULL" && ![can_add_trunk])} {
        return 0
    }
    on_routes {
        if {$trunk_net eq "NULL"} {
            set trunk_net [add_trunk]
        }
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $trunk_net
        if {[llength [$group_net getITerms]] == 1} {
            set buffer [[net_driver $group_net] getInst]
            [$buffer findITerm A] disconnect
            [$buffer findITerm X] disconnect
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $group_net
        }
    }
    return 1
}

# Puts one more cell behind a gate that is still early, and swaps it to the
# size that brings the middle of its registers nearest the target. Behind a
# deep tree even the shortest cell can overshoot by more than the tolerance,
# so the cell stays wherever it brings the middle nearer than none. Returns
# the cell kept.
proc add_gate_step {gate measure target} {
    set before [expr {[{*}$measure] - $target}]
    set net [[$gate findITerm GCLK] getNet]
    on_routes {
        set inserted [insert_buffer -buffer_cell [lindex [setting GATE_DELAY_CELLS] end] \
            -net [get_nets [$net getName]] -location [microns [$gate getLocation]] \
            -buffer_name gate_clock_delay -net_name gate_clock_delay]
    }
    set inst [[ord::get_db_block] findInst [$inserted getName]]
    set error [tune_delay_chain [list $inst] [setting GATE_DELAY_CELLS] $measure $target \
        [setting CLOCK_INSERTION_TOLERANCE]]
    if {abs($error) < abs($before)} {
        return [list $inst]
    }
    on_routes { remove_chain_cell $inst $net }
    return {}
}

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

# The root gate stays open while the block waits for a frame, so every cell
# between it and the gates below it switches in every cycle. The builder
# reaches those gates through several levels of buffers, which balance the
# gates' own trees by depth and whose number and sizes follow the placement.
# They are replaced by two levels: a trunk buffer beside the root gate, and
# a group buffer for each group of nearby gates, beside the group's gate
# nearest the root gate. A gate whose registers then come late moves onto
# the trunk, and one whose registers come early gets delay cells right
# behind it, which switch only while that gate is open. Returns the cells
# made.
proc build_gate_tree {} {
    set block [ord::get_db_block]
    set tolerance [setting CLOCK_INSERTION_TOLERANCE]
    set target [mean_arrival slow [setting PIXEL_CLOCK] {registers}]
    set root [root_gate]
    set root_net [[$root findITerm GCLK] getNet]
    set gates [tree_gates $root_net]

    # Builder's buffers
    set nets [lrange [tree_nets $root_net] 1 end]
    foreach net [concat [list $root_net] $nets] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && ![is_tree_buffer $inst] && ![is_clock_gate $inst]} {
                error "[$inst getName] hangs on the tree of [$root getName] outside every gate"
            }
        }
    }
    set buffers [lmap net $nets { [net_driver $net] getInst }]

    set groups [split_gates $gates]
    set trunk [new_cell [setting GATE_TREE_TRUNK_BUFFER] gate_clock_trunk]
    on_routes {
        foreach gate $gates {
            [$gate findITerm CLK] disconnect
        }
        foreach buffer $buffers {
            set net [[$buffer findITerm X] getNet]
            [$buffer findITerm A] disconnect
            [$buffer findITerm X] disconnect
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
        }

        set trunk_net [odb::dbNet_create $block gate_net_trunk]
        $trunk_net setSigType CLOCK
        connect_cell $trunk $root_net $trunk_net
        $trunk setLocation {*}[$root getLocation]
        $trunk setPlacementStatus PLACED

        set index 0
        foreach group $groups {
            set nearest [lindex [lsort -integer -index 0 [lmap gate $group {
                list [distance $gate $root] $gate }]] 0 1]
            set buffer [new_cell [setting GATE_TREE_GROUP_BUFFER] gate_clock_group_$index]
            set net [odb::dbNet_create $block gate_net_group_$index]
            $net setSigType CLOCK
            connect_cell $buffer $trunk_net $net
            foreach gate $group {
                [$gate findITerm CLK] connect $net
            }
            $buffer setLocation {*}[$nearest getLocation]
            $buffer setPlacementStatus PLACED
            incr index
        }
    }
    puts [format "Gate tree: %d builder buffers replaced by a trunk and %d groups for %d gates" \
        [llength $buffers] [llength $groups] [llength $gates]]

    # Late gates, latest first, while the trunk has room
    set middles [lmap gate $gates { list [gate_middle $gate] $gate }]
    foreach entry [lsort -real -decreasing -index 0 $middles] {
        lassign $entry middle gate
        if {$middle <= $target + $tolerance || ![lift_gate $gate]} break
        puts [format "%s: middle %+.3f ns from the mean, moved onto the trunk" [$gate getName] \
            [expr {$middle - $target}]]
    }

    # Delay behind early gates
    set cells {}
    foreach gate $gates {
        set net [[$gate findITerm GCLK] getNet]
        set measure [list midrange_pin_arrival slow [tree_sinks $net]]
        set before [{*}$measure]
        set chain [grow_delay_chain $net [setting GATE_DELAY_CELLS] $measure $target $tolerance \
            [microns [$gate getLocation]] gate_clock_delay]
        if {[{*}$measure] < $target - $tolerance} {
            lappend chain {*}[add_gate_step $gate $measure $target]
        }
        lappend cells {*}$chain
        puts [format "%s: middle %+.3f ns from the mean, %d delay cells, now %+.3f ns" [$gate getName] \
            [expr {$before - $target}] [llength $chain] [expr {[{*}$measure] - $target}]]
    }
    return [concat [insts_named gate_clock_trunk*] [insts_named gate_clock_group_*] $cells]
}

# Brings the middle of each gate's registers back to the clock's mean by
# swapping the delay cells behind the gate. On a block not yet routed, a gate
# still early gets more cells, and one still late without any moves onto
# a trunk. With GATE_LATE_REPAIR set to chains, a gate still late takes its
# delay cells out first, nearest its registers first, and then moves onto
# a trunk if it is late without any. Otherwise cells are never taken out, so
# that every chain keeps a range for the trim on the extracted wires, where
# cells are only swapped: gates whose chains were emptied on global routes
# came up to 0.09 ns early there. Returns the cells of the gate tree.
proc trim_gate_chains {mean routed} {
    set cells [setting GATE_DELAY_CELLS]
    set tolerance [setting CLOCK_INSERTION_TOLERANCE]
    set kept {}
    foreach gate [tree_gates [[[root_gate] findITerm GCLK] getNet]] {
        set net [[$gate findITerm GCLK] getNet]
        set measure [list midrange_pin_arrival slow [tree_sinks $net]]
        set chain [gate_chain $gate]
        set error [tune_delay_chain $chain $cells $measure $mean $tolerance]
        if {!$routed && $error > $tolerance && [llength $chain] && [setting GATE_LATE_REPAIR] eq "chains"} {
            set before $error
            while {$error > $tolerance && [llength $chain]} {
                set inst [lindex $chain end]
                on_routes { remove_chain_cell $inst [[$inst findITerm A] getNet] }
                set chain [lrange $chain 0 end-1]
                set error [expr {[{*}$measure] - $mean}]
            }
            puts [format "%s: middle %+.3f ns from the mean, delay cells taken out down to %d, now %+.3f ns" \
                [$gate getName] $before [llength $chain] $error]
        }
        if {!$routed && $error > $tolerance && ![llength $chain] && [lift_gate $gate]} {
            set error [expr {[{*}$measure] - $mean}]
            puts [format "%s: moved onto a trunk, now %+.3f ns from the mean" [$gate getName] $error]
        }
        if {!$routed && $error < -$tolerance} {
            lappend chain {*}[grow_delay_chain [[$gate findITerm GCLK] getNet] $cells $measure $mean \
                $tolerance [microns [$gate getLocation]] gate_clock_delay]
            if {[{*}$measure] < $mean - $tolerance} {
                lappend chain {*}[add_gate_step $gate $measure $mean]
            }
            set error [expr {[{*}$measure] - $mean}]
        }
        if {abs($error) > $tolerance} {
            puts [format "%s: middle %+.3f ns from the mean with %d delay cells" [$gate getName] $error \
                [llength $chain]]
        }
        lappend kept {*}$chain
    }
    return [concat [insts_named gate_clock_trunk*] [insts_named gate_clock_group_*] $kept]
}
