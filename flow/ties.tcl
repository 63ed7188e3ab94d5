# ==============================================================================
# ties.tcl : tie cells shared by at most a few nearby loads
# ==============================================================================

proc tie_masters {} {
    set masters {}
    foreach variable {TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT} {
        lassign [setting $variable] cell port
        lappend masters $cell $port
    }
    return $masters
}

# The metal-revision tie pairs stay as synthesis left them, the unread tie
# of each pair too
proc is_revision_cell {inst} {
    return [string match [setting REVISION_CELLS] [$inst getName]]
}

# Tie cells placed FIRM beside their loads (the spares') keep them
proc is_kept_tie {inst} {
    return [expr {[is_revision_cell $inst] || [$inst getPlacementStatus] eq "FIRM"}]
}

# Tie cells of one master and the cell pins that they drive
proc tie_loads {cell port} {
    set block [ord::get_db_block]
    set ties {}
    set loads {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $cell} continue
        if {[is_kept_tie $inst]} continue
        lappend ties $inst
        set net [[$inst findITerm $port] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
    }
    return [list $ties $loads]
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Every tied SRAM pin gets a tie cell of its own beside it, as repair would
# give it anyway. Cell pins go in groups by instance name, which keeps the
# bits of one register together until the placement regroups them.
proc order_loads {loads} {
    set runs {}
    set cell_loads {}
    foreach iterm $loads {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend runs [list $iterm]
        } else {
            lappend cell_loads [list [iterm_name $iterm] $iterm]
        }
    }
    lappend runs [lmap entry [lsort -dictionary -index 0 $cell_loads] { lindex $entry 1 }]
    return $runs
}

# ------------------------------------------------------------------------------
# Split every tie net into nets of at most TIE_MAX_FANOUT loads
# ------------------------------------------------------------------------------

proc split_tie_nets {} {
    set block [ord::get_db_block]
    set fanout [setting TIE_MAX_FANOUT]
    set count 0
    foreach {cell port} [tie_masters] {
        lassign [tie_loads $cell $port] ties loads
        set master [[ord::get_db] findMaster $cell]
        foreach iterm $loads { $iterm disconnect }

        # A tie cell that also drives a port keeps the port alone.
        foreach tie $ties {
            set net [[$tie findITerm $port] getNet]
            if {$net ne "NULL" && [llength [$net getBTerms]]} {
                incr count
                continue
            }
            odb::dbInst_destroy $tie
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
        }

        foreach run [order_loads $loads] {
            for {set first 0} {$first < [llength $run]} {incr first $fanout} {
                set name "tie_${cell}_$count"
                set tie [odb::dbInst_create $block $master $name]
                set net [odb::dbNet_create $block "${name}_net"]
                [$tie findITerm $port] connect $net
                foreach iterm [lrange $run $first [expr {$first + $fanout - 1}]] {
                    $iterm connect $net
                }
                incr count
            }
        }
    }
    puts "Tie cells: $count, each with at most $fanout loads"
}

# ------------------------------------------------------------------------------
# Regroup the cell loads of tie cells by place, once cells are placed
# ------------------------------------------------------------------------------

proc regroup_tie_loads {} {
    set fanout [setting TIE_MAX_FANOUT]
    foreach {cell port} [tie_masters] {
        lassign [tie_loads $cell $port] ties loads
        set cell_loads {}
        foreach iterm $loads {
            if {![[[$iterm getInst] getMaster] isBlock]} { lappend cell_loads $iterm }
        }
        set cell_ties {}
        foreach tie $ties {
            set net [[$tie findITerm $port] getNet]
            set shared [llength [$net getBTerms]]
            foreach iterm [$net getITerms] {
                if {[[[$iterm getInst] getMaster] isBlock]} { set shared 1 }
            }
            if {!$shared} { lappend cell_ties $tie }
        }

        set ordered [serpentine_order [lmap iterm $cell_loads { list [$iterm getInst] $iterm }]]
        set groups {}
        for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
            lappend groups [lrange $ordered $first [expr {$first + $fanout - 1}]]
        }
        if {[llength $groups] > [llength $cell_ties]} {
            error "regroup_tie_loads: [llength $groups] groups of $cell loads for [llength $cell_ties] tie cells"
        }

        foreach iterm $cell_loads { $iterm disconnect }
        foreach group $groups tie [lrange $cell_ties 0 [expr {[llength $groups] - 1}]] {
            set net [[$tie findITerm $port] getNet]
            set x 0
            set y 0
            foreach iterm $group {
                $iterm connect $net
                lassign [inst_center [$iterm getInst]] cx cy
                incr x $cx
                incr y $cy
            }
            $tie setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $tie setPlacementStatus PLACED
        }
        foreach tie [lrange $cell_ties [llength $groups] end] {
            set net [[$tie findITerm $port] getNet]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
        }
    }
}
