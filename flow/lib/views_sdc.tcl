# ==============================================================================
# views_sdc.tcl
# Constraints of one mode as the final layout resolves them
# ==============================================================================

source [file dirname [info script]]/common.tcl

set mode $::env(VIEW_MODE)
set views $::flow(dir)/views

read_libraries
read_db $::flow(dir)/6_final.odb

# The port delays count from a register chosen by its clock arrival, so the
# slow corner's extraction is read before the constraints.
read_spef $views/$::flow(top)_slow.spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::tech(rc)

write_sdc $views/$::flow(top)_$mode.sdc

# The written file leaves out the derates, so those of the source are
# added at its end, with the cell lists that they name.
set channel [open $::env(VIEW_SDC)]
set lines [split [read $channel] \n]
close $channel
set channel [open $views/$::flow(top)_$mode.sdc a]
puts $channel "\n# Derates, as $::env(VIEW_SDC) gives them"
foreach line $lines {
    if {[regexp {^(set_timing_derate |set \w+ +\[get_lib_cells )} $line]} {
        puts $channel $line
    }
}
close $channel
