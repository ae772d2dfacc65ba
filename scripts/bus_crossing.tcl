# ==============================================================================
# bus_crossing.tcl
# Delay of the pass-through bus between its stages
# ==============================================================================

source [file dirname [info script]]/../flow/lib/common.tcl

load_stage $::env(CROSSING_STAGE)
estimate_parasitics -placement

# One path to each second-stage register, from the clock edge at the first
# stage to the data pin, with ideal clocks at placement
set stage_one [get_cells u_fabric_pipe.first_stage*]
set stage_two [get_pins u_fabric_pipe.out_data*/D]
set worst_slack 1e9
foreach path [find_timing_paths -path_delay max -from $stage_one -to $stage_two -group_path_count 2000 \
        -endpoint_path_count 1] {
    set points [get_property $path points]
    set first [get_property [lindex $points 0] arrival]
    set last [get_property [lindex $points end] arrival]
    set endpoint [get_full_name [get_property $path endpoint]]
    if {![info exists delay($endpoint)] || $delay($endpoint) < $last - $first} {
        set delay($endpoint) [expr {$last - $first}]
    }
    set worst_slack [expr {min($worst_slack, [get_property $path slack])}]
}
if {![array exists delay]} {
    error "bus crossing: no path from the first to the second stage"
}
set delays [lsort -real [lmap {endpoint value} [array get delay] { set value }]]
set count [llength $delays]
puts [format "bus crossing: %d registers, clock to data pin median %.1f ps, worst %.1f ps, worst slack %.1f ps" \
    $count [lindex $delays [expr {$count / 2}]] [lindex $delays end] $worst_slack]
