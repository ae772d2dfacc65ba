# ==============================================================================
# views.tcl
# Hand-off views of the final layout, one corner a session
# ==============================================================================

source [file dirname [info script]]/common.tcl

# With several corners loaded, a fast view would take the slow corner's
# clock-to-output, so each corner is written by a session of its own.
set corner $::env(VIEW_CORNER)
set libraries [dict get $::settings(view_corners) $corner]
set views $::flow(dir)/views
file mkdir $views

read_lef $::tech(lef_tech)
foreach lef [concat $::tech(lef_cells) $::tech(lef_macros)] {
    read_lef $lef
}
foreach lib [concat $::tech($libraries) $::tech(lib_macros)] {
    read_liberty $lib
}
read_db $::flow(dir)/6_final.odb

# The input driving cell would be counted into every arc of the model, so
# the views are timed from a copy of the constraints without it.
set channel [open $::flow(sdc)]
set text [read $channel]
close $channel
set channel [open $views/$::flow(top)_views.sdc w]
foreach line [split $text \n] {
    if {![string match set_driving_cell* $line]} {
        puts $channel $line
    }
}
close $channel

set ::clock_tree_built 1
read_sdc $views/$::flow(top)_views.sdc
source $::tech(rc)

# ==============================================================================
# Parasitics and timing model
# ==============================================================================

extract_parasitics -ext_model_file $::tech(rcx_rules)
write_spef $views/$::flow(top)_$corner.spef
read_spef $views/$::flow(top)_$corner.spef
write_timing_model -library_name $::flow(top)_$corner $views/$::flow(top)_$corner.lib

# ==============================================================================
# Abstract and constraints
# ==============================================================================

if {$corner eq "slow"} {
    write_abstract_lef $views/$::flow(top).lef
    write_sdc $views/$::flow(top).sdc
}
