# ==============================================================================
# views.tcl
# Hand-off views of the final layout, one corner a session
# ==============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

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

# ==============================================================================
# Parasitics
# ==============================================================================

extract_parasitics -ext_model_file $::tech(rcx_rules)
write_spef $views/$::flow(top)_$corner.spef
read_spef $views/$::flow(top)_$corner.spef

# ==============================================================================
# Timing model
# ==============================================================================

# The input driving cell would be counted into every arc of the model, so
# the model is timed from a copy of the constraints without it.
set channel [open $::flow(sdc)]
set text [read $channel]
close $channel
set model_sdc $::flow(dir)/views_model.sdc
set channel [open $model_sdc w]
foreach line [split $text \n] {
    if {![string match set_driving_cell* $line]} {
        puts $channel $line
    }
}
close $channel

set ::clock_tree_built 1
read_sdc $model_sdc
source $::tech(rc)

write_timing_model -library_name $::flow(top)_$corner $views/$::flow(top)_$corner.lib

# Mean register arrival of each clock, against which the port budgets count
report_port_clocks $views/$::flow(top)_${corner}_clocks.rpt

# ==============================================================================
# Abstract and netlist
# ==============================================================================

# Every occupied layer is written as one cover, which make then cuts open
# around the pins.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::flow(dir)/views_cover.lef
    write_verilog -include_pwr_gnd $views/$::flow(top)_physical.v
}
