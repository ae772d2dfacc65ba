# ==============================================================================
# finish.tcl
# Row fill and the final database
# ==============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

set ::clock_tree_built 1
load_corner_stage 6_eco

# ==============================================================================
# Fill
# ==============================================================================

filler_placement $::settings(fill_cells)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

save_stage 6_final
write_verilog -remove_cells [concat $::tech(tap_cell) $::settings(fill_cells)] $::flow(dir)/6_final.v
