# ==============================================================================
# common.tcl : libraries, constraints and checkpoints of every stage
# ==============================================================================

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc stage_file {stage suffix} {
    return [file join [setting BUILD_DIR] $stage.$suffix]
}

set_thread_count [setting NUM_THREADS]

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

proc read_libraries {} {
    read_lef [setting TECH_LEF]
    read_lef [setting SC_LEF]
    foreach lef [setting MACRO_LEF_FILES] {
        read_lef $lef
    }

    define_corners {*}[setting CORNERS]
    foreach corner [setting CORNERS] {
        switch $corner {
            slow    { set files [concat [setting LIB_FILES] [setting MACRO_LIB_FILES]] }
            fast    { set files [concat [setting FAST_LIB_FILES] [setting MACRO_FAST_LIB_FILES]] }
            typical { set files [concat [setting TYP_LIB_FILES] [setting MACRO_TYP_LIB_FILES]] }
        }
        foreach library $files {
            read_liberty -corner $corner $library
        }
    }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The flow leaves scan_en free and times it from clk, so that the chains'
# shift paths get hold repair; sign-off holds it by case analysis in each
# mode.
proc read_constraints {} {
    read_sdc [setting SDC_FILE]
    set scan_enable [get_ports [setting SCAN_ENABLE]]
    unset_case_analysis $scan_enable
    set_input_delay 0.0 {*}[at_mean_arrival [setting PIXEL_CLOCK]] $scan_enable
    source [setting SETRC_FILE]
    set_via_resistance

    # The platform's fit leaves Metal1 at no capacitance, so a global route
    # that runs along an SRAM edge on Metal1 costs nothing in the estimates:
    # a nor2_1 net of 0.10 pF around S0 was estimated at 0.026 pF. Metal1
    # gets the LEF's area and edge capacitance, scaled by 1.9 as the fits of
    # Metal2 and Metal3 are.
    set_layer_rc -layer Metal1 -capacitance 1.31E-04

    # The flow's own slew limit keeps long data nets buffered, so that their
    # delay depends little on the layers that the router takes
    set_max_transition [setting DATA_MAX_TRANSITION] [current_design]
    set_dont_use [get_lib_cells -quiet [setting DONT_USE_CELLS]]

    # The hand-off views and the reports that judge the block as sign-off
    # does keep the SDC's budgets alone
    if {![info exists ::sdc_budgets_only]} {
        set axi_clock [get_clocks [setting AXI_CLOCK]]
        set axi_delay [expr {[get_property $axi_clock period] - [setting AXI_INPUT_PATH]}]
        set_input_delay -max $axi_delay {*}[at_mean_arrival [setting AXI_CLOCK]] \
            [get_ports -filter "direction == input" s_axi_*]
    }
}

# ------------------------------------------------------------------------------
# Via resistance
# ------------------------------------------------------------------------------

# The platform's RC file gives each cut 2 ohms, a tenth of the technology
# LEF's 20 ohms, which extraction and sign-off use. Every cut layer gets the
# LEF's figure back, both for the estimates of placement, clock tree and
# global routing and in the database for extraction.
proc set_via_resistance {} {
    set channel [open [setting TECH_LEF]]
    set text [read $channel]
    close $channel

    set tech [ord::get_db_tech]
    set layer NULL
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
            set layer [$tech findLayer $name]
        } elseif {[regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]
                  && $layer ne "NULL" && [$layer getType] eq "CUT"} {
            set_layer_rc -via [$layer getName] -resistance [sta::resistance_sta_ui $ohms]
            $layer setResistance $ohms
        }
    }
}

# ------------------------------------------------------------------------------
# Checkpoints
# ------------------------------------------------------------------------------

proc load_stage {stage} {
    read_libraries
    read_db [stage_file $stage odb]
    read_constraints
}

proc save_stage {stage} {
    write_db [stage_file $stage odb]
    write_def [stage_file $stage def]
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

proc report_stage {stage} {
    set reports [file join [setting BUILD_DIR] reports]
    file mkdir $reports

    report_design_area
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -min -digits 3

    report_checks -path_delay max -corner slow -group_path_count 20 -format end \
        > [file join $reports $stage.setup_ends.rpt]
    report_checks -path_delay max -corner slow -group_path_count 10 \
        -fields {slew capacitance fanout} -digits 3 \
        > [file join $reports $stage.setup_paths.rpt]
    report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 \
        > [file join $reports $stage.hold_paths.rpt]
}

# ------------------------------------------------------------------------------
# Placement order
# ------------------------------------------------------------------------------

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders {inst item} pairs along horizontal stripes of the core, from the top
# stripe down, alternating direction, and returns the items.
proc serpentine_order {pairs {stripe_um 30.0}} {
    set stripe [expr {round($stripe_um * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set top [[[ord::get_db_block] getCoreArea] yMax]
    set keyed {}
    foreach pair $pairs {
        lassign $pair inst item
        lassign [inst_center $inst] x y
        set row [expr {($top - $y) / $stripe}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $item]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}
