# ==============================================================================
# picture.tcl : layout picture of a stage from its DEF
# ==============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEF_FILES) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and pins without the supply grid over them
save_image -resolution 1.0 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_FILE)
