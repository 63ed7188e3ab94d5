# ==============================================================================
# release-1.3.1.tcl : STATUS.STAGED_LOCKED and METAL 1 on spare cells
# ==============================================================================

source flow/common.tcl
source flow/clocks.tcl

set ::clock_tree_built 1
read_libraries
read_db [file join [setting BASE_DIR] final.odb]
read_constraints
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
source [setting PNR_SETTINGS_TCL]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reports [file join [setting BUILD_DIR] reports]
file mkdir $reports

# ------------------------------------------------------------------------------
# Nets of the base
# ------------------------------------------------------------------------------

# Each net of release 1.3 that the change reads, with the cell and pin that
# drive it there. The fingerprint ties this database to the base masks, and
# the drivers are checked again here, so the script stops on any other base.
proc base_net {name master pin} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "base net $name is missing" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
            if {$driver ne "$master/$pin"} { error "base net $name is driven by $driver, not $master/$pin" }
            return $net
        }
    }
    error "base net $name has no driver"
}

# Write side: the write performed at this edge (inverted), the staged-register
# decode, ARM, the STATUS clear enable (inverted), lane 0 of the data taken
# from the pins or from the held channel, and the AXI-domain reset from its
# synchronizer's bypass multiplexer
set write_fire_n   [base_net _18030_ sg13g2_inv_1 Y]
set staged_write   [base_net _20173_ sg13g2_o21ai_1 Y]
set armed          [base_net u_register_file.apply_armed_q sg13g2_sdfrbpq_1 Q]
set status_clear_n [base_net _18031_ sg13g2_nand2_2 Y]
set pin_strobe     [base_net _18014_ sg13g2_and2_1 X]
set held_strobe    [base_net _18015_ sg13g2_and2_1 X]
set pin_data_5     [base_net net138 sg13g2_buf_1 X]
set held_data_5    [base_net {u_register_file.data_q[5]} sg13g2_sdfrbpq_1 Q]
set reset_root     [base_net _00355_ sg13g2_mux2_1 X]

# Read side: the read accepted at this edge (inverted), the STATUS read
# decode, and the data input of read data bit 5
set read_accept_n  [base_net _17538_ sg13g2_nand2_1 Y]
set status_read    [base_net _17557_ sg13g2_nor2b_2 Y]
set read_data_5    [base_net _17774_ sg13g2_o21ai_1 Y]

# ------------------------------------------------------------------------------
# Loads within the fanout limit
# ------------------------------------------------------------------------------

# The library allows 8 loads on a pin, and many nets of the base have 8
set fanout_limit 8

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

proc driver_center {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [inst_center [$iterm getInst]] }
    }
    error "net [$net getName] has no driver"
}

# The copy of a net, through the buffers and inverters of its tree, with
# the wanted polarity and room for one more load, nearest a point
proc tree_copy {root inverted x y} {
    set best {}
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net polarity
        if {$polarity == $inverted && [load_count $net] < $::fanout_limit} {
            lassign [driver_center $net] net_x net_y
            set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
            if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $net] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} $master -> kind]} continue
            set output [[$iterm getInst] findITerm [expr {$kind eq "buf" ? "X" : "Y"}]]
            if {[$output getNet] eq "NULL"} continue
            lappend queue [list [$output getNet] [expr {$kind eq "inv" ? !$polarity : $polarity}]]
        }
    }
    if {![llength $best]} { error "no copy of [$root getName] has room for a load" }
    return [lindex $best 1]
}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# The new register is the clocked spare beside the register file, a sink of
# the aclk tree already balanced and on scan chain 7.
set status_flop [$block findInst spare_aclk_0]
set status_q    [[$status_flop findITerm Q] getNet]
set read_flop   [$block findInst {u_register_file.rdata_q[5]$_SDFFE_PP0P_}]
if {$read_flop eq "NULL"} { error "no read data register of bit 5" }

# The two spare groups nearest the cells that the change joins hold its
# logic: the drivers of the base nets it reads and the two registers
set xs {}
set ys {}
foreach net [list $write_fire_n $staged_write $armed $status_clear_n $pin_strobe $held_strobe \
                 $pin_data_5 $held_data_5 $read_accept_n $status_read $read_data_5] {
    lassign [driver_center $net] x y
    lappend xs $x
    lappend ys $y
}
foreach inst [list $status_flop $read_flop] {
    lassign [inst_center $inst] x y
    lappend xs $x
    lappend ys $y
}
set flop_x [expr {round([mean $xs])}]
set flop_y [expr {round([mean $ys])}]
set groups {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_g([0-9]+)_flop$} [$inst getName] -> group]} continue
    lassign [inst_center $inst] x y
    lappend groups [list [expr {abs($x - $flop_x) + abs($y - $flop_y)}] $group]
}
set groups [lmap entry [lrange [lsort -integer -index 0 $groups] 0 1] { lindex $entry 1 }]
puts "Spare groups used: [join [lmap group $groups { string cat spare_g $group }] {, }]"

set taken {}
proc spare {group kind} {
    set inst [[ord::get_db_block] findInst "spare_g${group}_$kind"]
    if {$inst eq "NULL" || [dict exists $::taken [$inst getName]]} {
        error "spare_g${group}_$kind is missing or taken"
    }
    dict set ::taken [$inst getName] 1
    return $inst
}

# Nets whose pins change lose their wires and are routed again
set touched {}
proc touch {net} {
    if {[lsearch -exact $::touched $net] < 0} { lappend ::touched $net }
}

# Spares, their tie nets and the revision cells are dont-touch, which the
# database also holds against connecting and disconnecting their pins, so
# the mark is lifted for the edit and set again after it.
proc with_touch {objects body} {
    set marked {}
    foreach object $objects {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend marked $object
        }
    }
    uplevel 1 $body
    foreach object $marked { $object setDoNotTouch 1 }
}

# Moves an input pin from its tie or net onto the given net
proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    with_touch [list $inst $old $net] {
        if {$old ne "NULL"} {
            touch $old
            $iterm disconnect
        }
        $iterm connect $net
    }
    touch $net
}

# Gives a spare's output a new net of the given name
proc drive {inst pin name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    with_touch [list $inst] {
        [$inst findITerm $pin] connect $net
    }
    touch $net
    return $net
}

# A net already at the limit gets a spare buffer: the buffer takes the
# base load nearest to it, and the new load joins the buffer's output.
proc net_with_room {net group} {
    if {[load_count $net] < $::fanout_limit} { return $net }
    set buffer [spare $group buf_0]
    lassign [inst_center $buffer] x y
    set nearest {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [inst_center [$iterm getInst]] load_x load_y
        set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
        if {![llength $nearest] || $distance < [lindex $nearest 0]} { set nearest [list $distance $iterm] }
    }
    rewire $buffer A $net
    set copy [drive $buffer X "[$net getName]_copy"]
    set moved [lindex $nearest 1]
    rewire [$moved getInst] [[$moved getMTerm] getName] $copy
    puts "Fanout: [$net getName] at its limit, [[$moved getInst] getName] moved behind [$buffer getName]"
    return $copy
}

lassign $groups near far

global_route -start_incremental

# ------------------------------------------------------------------------------
# METAL bit 0 from the tie-high cell
# ------------------------------------------------------------------------------

set revision_gate [$block findInst u_register_file.u_revision_0.u_read]
set high_net [[[$block findInst u_register_file.u_revision_0.u_high] findITerm L_HI] getNet]
if {$high_net eq "NULL"} {
    set high_net [drive [$block findInst u_register_file.u_revision_0.u_high] L_HI revision_0_high]
}
rewire $revision_gate B $high_net

# ------------------------------------------------------------------------------
# STAGED_LOCKED: set, clear and hold
# ------------------------------------------------------------------------------

# Set: a staged write performed while ARM is 1
set gate [spare $near nand2_0]
rewire $gate A $staged_write
rewire $gate B $armed
set locked_n [drive $gate Y staged_locked_armed_n]

set gate [spare $near nor2_0]
rewire $gate A $write_fire_n
rewire $gate B $locked_n
set locked_set [drive $gate Y staged_locked_set]

set gate [spare $near inv_0]
rewire $gate A $locked_set
set locked_set_n [drive $gate Y staged_locked_set_n]

# Clear: a STATUS write of 1 to bit 5 with lane 0 enabled
set gate [spare $near nand2_1]
rewire $gate A $held_data_5
rewire $gate B $held_strobe
set held_n [drive $gate Y staged_locked_held_n]

set gate [spare $near inv_1]
rewire $gate A $held_n
set held_bit [drive $gate Y staged_locked_held]

set gate [spare $near a21oi]
rewire $gate A1 [net_with_room $pin_strobe $near]
rewire $gate A2 $pin_data_5
rewire $gate B1 $held_bit
set masked_n [drive $gate Y staged_locked_data_n]

# Hold: the bit stays unless cleared
set gate [spare $near o21ai]
rewire $gate A1 $masked_n
rewire $gate A2 $status_clear_n
rewire $gate B1 $status_q
set kept_n [drive $gate Y staged_locked_kept_n]

# Next state, cleared by the AXI-domain reset
set gate [spare $far a21oi]
rewire $gate A1 $kept_n
rewire $gate A2 $locked_set_n
rewire $gate B1 [tree_copy $reset_root 1 {*}[inst_center $gate]]
set next [drive $gate Y staged_locked_next]
rewire $status_flop D $next

# ------------------------------------------------------------------------------
# STATUS read of bit 5
# ------------------------------------------------------------------------------

set gate [spare $far nand2_0]
rewire $gate A $status_read
rewire $gate B $status_q
set read_n [drive $gate Y staged_locked_read_n]

set gate [spare $far nor2_0]
rewire $gate A $read_accept_n
rewire $gate B $read_n
set read_set [drive $gate Y staged_locked_read]

set gate [spare $far nor2_1]
rewire $gate A $read_data_5
rewire $gate B $read_set
set read_next_n [drive $gate Y read_data_5_next_n]

set gate [spare $far inv_0]
rewire $gate A $read_next_n
set read_next [drive $gate Y read_data_5_next]
rewire $read_flop D $read_next

puts "Spare cells connected: [dict size $taken]; nets touched: [llength $touched]"

# ------------------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------------------

foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc [file join $reports eco_metal.drc.rpt] -verbose 1
set antennas [check_antennas -report_file [file join $reports eco_metal.antennas.rpt]]
if {$antennas} { error "the metal change leaves $antennas antenna violations" }

# ------------------------------------------------------------------------------
# Timing on the extracted wires
# ------------------------------------------------------------------------------

# Hold and transition repairs may use spare buffers only, so the stage stops
# where the change needs one, and prints the paths.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [setting RCX_RULES]
set nominal [stage_file eco_metal_nominal spef]
write_spef $nominal
set channel [open $nominal]
set text [read $channel]
close $channel
file delete $nominal
foreach {corner scale} [setting SPEF_CORNERS] {
    if {$corner ni [setting CORNERS]} continue
    regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled
    set file [stage_file eco_metal_$corner spef]
    set channel [open $file w]
    puts -nonewline $channel $scaled
    close $channel
    read_spef -corner $corner $file
    file delete $file
}
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file join $reports eco_metal.electrical.rpt]
set nets [lmap net $touched { get_nets [$net getName] }]
report_checks -through $nets -path_delay min -corner fast -group_path_count 5 -digits 3 \
    > [file join $reports eco_metal.hold_paths.rpt]
report_checks -through $nets -path_delay max -corner slow -group_path_count 5 -digits 3 \
    > [file join $reports eco_metal.setup_paths.rpt]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "Metal change: worst setup slack %.3f ns, worst hold slack %.3f ns" $setup $hold]
if {$hold < [setting ECO_HOLD_LIMIT] || $setup < 0} {
    error "the metal change misses timing; see eco_metal.hold_paths.rpt and eco_metal.setup_paths.rpt"
}

# ------------------------------------------------------------------------------
# Checkpoint and reports
# ------------------------------------------------------------------------------

set file [open [file join $reports eco_metal.changes.rpt] w]
puts $file "spare cells: [lsort [dict keys $taken]]"
puts $file "nets: [lsort [lmap net $touched { $net getName }]]"
close $file
save_stage eco
estimate_parasitics -global_routing
report_stage eco
