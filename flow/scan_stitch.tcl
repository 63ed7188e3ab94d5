# ==============================================================================
# scan_stitch.tcl : scan chains stitched by placement, one clock per chain
# ==============================================================================

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc is_scan_flop {inst} {
    return [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]
}

# ------------------------------------------------------------------------------
# Clock domain of every flop, traced from the clock ports through clock gates
# and buffers
# ------------------------------------------------------------------------------

proc flop_domains {block clocks} {
    set domains {}
    foreach clock $clocks {
        set nets [list [port_net $block $clock]]
        set seen {}
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {[dict exists $seen [$net getId]]} continue
            dict set seen [$net getId] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {[is_scan_flop $inst]} {
                    if {$pin eq "CLK"} { dict set domains [$inst getName] $clock }
                    continue
                }
                set master [[$inst getMaster] getName]
                if {![regexp {^sg13g2_(slgcp|lgcp|buf|inv)_} $master]} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $domains
}

# ------------------------------------------------------------------------------
# Units of stitching: a synchronizer's two stages stay together, first stage
# ahead, so that the first stage feeds nothing but the second
# ------------------------------------------------------------------------------

proc scan_units {block resets} {
    set first_stages {}
    foreach reset $resets {
        foreach iterm [[port_net $block $reset] getITerms] {
            set inst [$iterm getInst]
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
                dict set first_stages [$inst getName] $inst
            }
        }
    }

    set paired {}
    set units {}
    dict for {name first} $first_stages {
        set second ""
        foreach iterm [[output_net $block $first Q] getITerms] {
            set inst [$iterm getInst]
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "D"} { set second $inst }
        }
        if {$second eq ""} { error "synchronizer $name has no second stage" }
        dict set paired $name 1
        dict set paired [$second getName] 1
        lappend units [list $first $second]
    }
    foreach inst [$block getInsts] {
        if {[is_scan_flop $inst] && ![dict exists $paired [$inst getName]]} {
            lappend units [list $inst]
        }
    }
    return $units
}

# ------------------------------------------------------------------------------
# Chains: units of one clock in serpentine order, cut into equal runs
# ------------------------------------------------------------------------------

proc cut_chains {units count} {
    set total 0
    foreach unit $units { incr total [llength $unit] }
    set chains {}
    set chain {}
    set done 0
    set index 1
    foreach unit $units {
        lappend chain {*}$unit
        incr done [llength $unit]
        if {$index < $count && $done >= round(double($total) * $index / $count)} {
            lappend chains $chain
            set chain {}
            incr index
        }
    }
    lappend chains $chain
    return $chains
}

# The port's own net, or that of its input buffer once there is one
proc scan_input_net {block name} {
    set net [port_net $block $name]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} { return [output_net $block $inst X] }
    }
    return $net
}

proc connect_chain {block chain index scan_enable} {
    set previous [scan_input_net $block "scan_in\[$index\]"]
    foreach inst $chain {
        set enable [$inst findITerm SCE]
        if {[$enable getNet] eq "NULL"} { $enable connect $scan_enable }
        [$inst findITerm SCD] connect $previous
        set previous [output_net $block $inst Q]
    }

    # The RTL ties scan_out low: its driver, a tie cell or a buffer behind
    # one, now takes the last flop instead.
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set net [$bterm getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver ne "" && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        $input disconnect
        $input connect $previous
    } else {
        $bterm disconnect
        $bterm connect $previous
    }
}

proc remove_idle_ties {block} {
    foreach {cell port} [tie_masters] {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $cell || [is_kept_tie $inst]} continue
            set net [[$inst findITerm $port] getNet]
            if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
                odb::dbInst_destroy $inst
                if {$net ne "NULL"} { odb::dbNet_destroy $net }
            }
        }
    }
}

# A flop that no longer feeds the next one in a chain leaves a net that only
# its own output holds, or a repair buffer that drives nothing
proc remove_idle_scan_nets {block} {
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
            if {![regexp {^(load_slew|rebuffer|fanout|split|wire)[0-9]+$} [$inst getName]]} continue
            set net [[$inst findITerm X] getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            incr removed
        }
    }
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} continue
        set net [[$inst findITerm Q] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
}

# Chains may be stitched again on later places: each flop's scan input and
# each scan output then move to the new order.
proc stitch_scan_chains {} {
    set block [ord::get_db_block]
    set clocks [list [setting PIXEL_CLOCK] [setting AXI_CLOCK]]
    set domains [flop_domains $block $clocks]
    set scan_enable [port_net $block [setting SCAN_ENABLE]]

    set grouped {}
    foreach unit [scan_units $block [setting RESET_PORTS]] {
        set first [lindex $unit 0]
        if {![dict exists $domains [$first getName]]} {
            error "flop [$first getName] is clocked by neither [join $clocks { nor }]"
        }
        set clock [dict get $domains [$first getName]]
        foreach inst $unit {
            if {[dict get $domains [$inst getName]] ne $clock} {
                error "synchronizer [$first getName] spans two clocks"
            }
        }
        dict lappend grouped $clock [list $first $unit]
    }

    set index 0
    foreach clock $clocks count [list [setting SCAN_CHAINS_PIXEL] [setting SCAN_CHAINS_AXI]] {
        set units [serpentine_order [dict get $grouped $clock]]
        foreach chain [cut_chains $units $count] {
            connect_chain $block $chain $index $scan_enable
            puts "Scan chain $index: $clock, [llength $chain] flops"
            incr index
        }
    }
    remove_idle_ties $block
    remove_idle_scan_nets $block
}
