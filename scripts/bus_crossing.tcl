# ==============================================================================
# bus_crossing.tcl
# Delay of the pass-through bus between its stages
# ==============================================================================

source [file dirname [info script]]/../flow/lib/common.tcl

load_stage $::env(CROSSING_STAGE)
# At a routed stage the extracted parasitics and the built clock trees are
# read; at placement the wires are estimated and the clocks are ideal.
if {[info exists ::env(CROSSING_SPEF)]} {
    read_spef $::env(CROSSING_SPEF)
    set_propagated_clock [all_clocks]
} else {
    estimate_parasitics -placement
}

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

# Where each stage's registers stand: the median x and how many stand
# within 40 um of the core's west or east edge, the width of a stage box
# and its margin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_right [expr {[[$block getCoreArea] xMax] / double($dbu)}]
foreach {stage pattern} {first u_fabric_pipe.first_stage* second u_fabric_pipe.out_data*} {
    set xs {}
    foreach cell [get_cells $pattern] {
        set inst [$block findInst [get_full_name $cell]]
        if {![string match "*DF*" [[$inst getMaster] getName]]} {
            continue
        }
        lappend xs [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
    }
    if {![llength $xs]} {
        error "bus crossing: no $stage stage register"
    }
    set xs [lsort -real $xs]
    set west [llength [lsearch -all -inline -not [lmap x $xs { expr {$x - $core_left <= 40.0} }] 0]]
    set east [llength [lsearch -all -inline -not [lmap x $xs { expr {$core_right - $x <= 40.0} }] 0]]
    puts [format "bus stage: %s stage %d registers, x median %.1f um, %d within 40 um of the west edge, %d of the east edge" \
        $stage [llength $xs] [lindex $xs [expr {[llength $xs] / 2}]] $west $east]
}

# Port paths of the bus: from each fab_in_data pin to its register, and
# from the clock edge at each fab_out_data register to its pin, with the
# spread between the fastest and the slowest bit
foreach {side from to} [list in [get_ports fab_in_data*] [get_pins u_fabric_pipe.first_stage*/D] \
        out [all_registers -clock clk_fabric] [get_ports fab_out_data*]] {
    set delays {}
    foreach path [find_timing_paths -path_delay max -from $from -to $to -group_path_count 2000 -endpoint_path_count 1] {
        set points [get_property $path points]
        lappend delays [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    }
    if {[llength $delays] != 576} {
        error "bus crossing: [llength $delays] bus $side paths, not 576"
    }
    set delays [lsort -real $delays]
    puts [format "bus ports: %s, 576 paths, delay min %.1f ps, max %.1f ps, spread %.1f ps" \
        $side [lindex $delays 0] [lindex $delays end] [expr {[lindex $delays end] - [lindex $delays 0]}]]
}
