# ==============================================================================
# repair.tcl
# Timing repair of the routed ECO on extracted wires
# ==============================================================================

source [file dirname [info script]]/../lib/common.tcl
source [file dirname [info script]]/../lib/corners.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/eco_steps.tcl

set ::clock_tree_built 1
load_corner_stage 6_eco1_route
set block [ord::get_db_block]
set prefix $::eco(prefix)

proc extract_corners {spef} {
    extract_parasitics -ext_model_file $::tech(rcx_rules)
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# Nets that the repair changes are estimated from placement, and every
# other net keeps its extracted values
estimate_parasitics -placement
extract_corners $::flow(dir)/6_eco_before.spef
report_parasitic_stage 6_eco_before

# ==============================================================================
# Repairs
# ==============================================================================

# The ECO's own cells are those that the edit added. The released nets
# whose pins it changed are open to the repair as in the edit.
proc read_lines {path} {
    set channel [open $path]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    return $lines
}

set added {}
foreach line [read_lines $::flow(reports)/eco1_edit_cells.tsv] {
    lassign [split $line \t] kind name
    if {$kind eq "added"} {
        dict set added $name 1
    }
}
set released_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]]} {
        dict set released_cells [$inst getName] 1
    }
}
set released_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![string match $prefix* [$net getName]]} {
        dict set released_nets [$net getName] 1
    }
}
set boundary {}
foreach name [read_lines $::flow(reports)/eco1_edit_nets.txt] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [dict exists $released_nets $name]} {
        lappend boundary $net
    }
}

set before_cells [cell_states $block]
set before_nets [net_states $block]

foreach {layer adjustment} $::eco(layer_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Nets that a repair changes are timed on placement estimates until they
# are routed, which read the new search up to 40 ps early beside the held
# wires. A repair is therefore routed, extracted and timed again, and
# repeated while the slack falls short.
proc worst_slack {kind} {
    set paths [find_timing_paths -path_delay $kind -sort_by_slack]
    return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
}

set touched {}
for {set round 1} {$round <= $::eco(repair_rounds)} {incr round} {
    set round_cells [cell_states $block]
    set round_nets [net_states $block]

    set resized [repair_clock_slew $block $boundary $::eco(clock_slew)]
    puts "eco repair: round $round resizes [llength $resized] clock buffers for the slew of their leaves"

    foreach pass {resize buffer} {
        set pass_cells [cell_states $block]
        hold_released $block $released_cells $released_nets $boundary $pass
        unset_case_analysis [get_ports {scan_en scan_mode}]
        repair_design
        read_constraints
        repair_timing -setup -setup_margin $::eco(setup_margin)
        if {$pass eq "buffer"} {
            repair_timing -hold -hold_margin $::settings(hold_margin)
            read_sdc $::settings(shift_sdc)
            repair_timing -hold -hold_margin $::settings(hold_margin)
            read_constraints
        }
        set pass_changes [cell_changes $block $pass_cells]
        puts "eco repair: round $round $pass pass [llength [lsearch -all -index 0 $pass_changes added]] cells added,\
            [llength [lsearch -all -index 0 $pass_changes resized]] resized"
    }
    clear_holds $block

    lock_cells $block $round_cells
    detailed_placement
    unlock_cells $block

    set changed_cells {}
    foreach entry [cell_changes $block $round_cells] {
        lassign $entry kind name
        if {$kind in {added resized}} {
            lappend changed_cells [$block findInst $name]
        }
    }
    set moved [place_for_access $block $changed_cells]
    puts "eco repair: round $round moves [llength $moved] of [llength $changed_cells] new or resized cells for pin access"
    check_placement -verbose
    prefix_new $block $before_cells $before_nets $prefix

    # Reroute
    set round_touched [unroute_touched $block $round_nets]
    set touched [lsort -unique [concat $touched $round_touched]]
    puts "eco repair: round $round touches [llength $round_touched] nets"
    if {![llength $round_touched]} {
        break
    }
    set movable $added
    foreach entry [cell_changes $block $before_cells] {
        lassign $entry kind name
        if {$kind in {added resized}} {
            dict set movable $name 1
        }
    }
    set ::routed_nets {}
    foreach name $round_touched {
        dict set ::routed_nets $name 1
    }
    route_held $block $movable 6_eco_round_$round

    extract_corners $::flow(dir)/6_eco_round.spef
    set setup [worst_slack max]
    set hold [worst_slack min]
    puts [format "eco repair: round %d leaves setup %.1f ps, hold %.1f ps" $round $setup $hold]
    if {$setup >= $::eco(round_setup) && $hold >= 0} {
        break
    }
}

# ==============================================================================
# Changes
# ==============================================================================

set changes [cell_changes $block $before_cells]
write_changes $changes $::flow(reports)/eco1_repair_cells.tsv
foreach kind {added removed resized moved} {
    puts "eco repair: [llength [lsearch -all -index 0 $changes $kind]] cells $kind"
}
write_names $touched $::flow(reports)/eco1_repair_nets.txt
puts "eco repair: [llength $touched] nets touched"

check_antennas
save_stage 6_eco

extract_corners $::flow(dir)/6_eco.spef
report_port_clocks $::flow(reports)/6_eco_clocks.rpt
report_parasitic_stage 6_eco
