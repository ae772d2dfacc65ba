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

# The power grid covers the cells, so it is left out
save_image -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
