# ==============================================================================
# picture.tcl
# Layout picture of a saved stage
# ==============================================================================

source $::env(FLOW_TECH)
read_lef $::tech(lef_tech)
foreach lef [concat $::tech(lef_cells) $::tech(lef_macros)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
