# ==============================================================================
# views.tcl : abstract and timing model of the routed block
# ==============================================================================

source flow/common.tcl

# One corner is loaded at a time: with several, a model takes the slow
# corner's clock-to-output at the fast one too, which hides hold at the top.
set ::clock_tree_built 1
set ::sdc_budgets_only 1
load_stage final

set corner [setting CORNERS]
read_spef [stage_file final_$corner spef]

# The model carries the block's own delays; the chip applies its own
# derates to it, so the block's are taken off here to avoid counting them twice.
unset_timing_derate

# The router's timer lets two inputs of a gate that carry one signal switch
# together, which sign-off's timer does not. Its settings for the models
# time each input alone, so that the arcs keep the block's own timing.
source [setting PNR_VIEW_SETTINGS_TCL]

set view [setting VIEW_FILE]
switch [file extension $view] {
    .lib {
        write_timing_model -library_name [setting DESIGN_TOP]_$corner \
            -cell_name [setting DESIGN_TOP] $view
    }
    .lef {
        write_abstract_lef -bloat_occupied_layers $view
    }
    default {
        error "no view is written as [file extension $view]"
    }
}
