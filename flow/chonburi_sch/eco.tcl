# ==============================================================================
# eco.tcl
# Last repairs on the routed design
# ==============================================================================

source [file dirname [info script]]/../lib/common.tcl
source [file dirname [info script]]/../lib/corners.tcl

set ::clock_tree_built 1
load_corner_stage 6_route
set block [ord::get_db_block]

proc extract_corners {spef} {
    extract_parasitics -ext_model_file $::tech(rcx_rules)
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# Pins of every signal net, with their cells' masters and places, to find
# the nets that the repairs touched
proc net_states {block} {
    set states {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
        }
        dict set states [$net getName] [lsort $pins]
    }
    return $states
}

extract_corners $::flow(dir)/6_eco_before.spef
report_parasitic_stage 6_eco_before

# ==============================================================================
# Repairs
# ==============================================================================

set before [net_states $block]
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# The scan enable and scan mode are held by case analysis in both modes, so
# the repair would pass over their nets. The case is lifted for the repair.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
read_constraints

repair_timing -setup -setup_margin $::settings(setup_margin)
repair_timing -hold -hold_margin $::settings(hold_margin)
read_sdc $::settings(shift_sdc)
repair_timing -hold -hold_margin $::settings(hold_margin)
read_constraints

# Only new and resized cells may move in legalization
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# ==============================================================================
# Reroute
# ==============================================================================

# Nets whose pins changed or moved lose their wires and are routed again
set touched 0
dict for {name pins} [net_states $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
        continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
puts "eco: $touched nets touched"
global_route -end_incremental
detailed_route -output_drc $::flow(reports)/6_eco_drc.rpt -verbose 1
check_antennas
save_stage 6_eco

extract_corners $::flow(dir)/6_eco.spef
report_port_clocks $::flow(reports)/6_eco_clocks.rpt
report_parasitic_stage 6_eco
