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

extract_corners $::flow(dir)/6_eco_before.spef
report_parasitic_stage 6_eco_before

# ==============================================================================
# Repairs
# ==============================================================================

set before_cells [cell_states $block]
set before_nets [net_states $block]

global_route -start_incremental

# Cells of the released layout keep their sites through the repair, so
# that it moves only cells of the ECO
foreach inst [$block getInsts] {
    if {![string match $prefix* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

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
unlock_cells $block

lock_cells $block $before_cells
detailed_placement
unlock_cells $block
check_placement -verbose
prefix_new $block $before_cells $before_nets $prefix

# ==============================================================================
# Reroute
# ==============================================================================

set changes [cell_changes $block $before_cells]
write_changes $changes $::flow(reports)/eco1_repair_cells.tsv
foreach kind {added removed resized moved} {
    puts "eco repair: [llength [lsearch -all -index 0 $changes $kind]] cells $kind"
}
puts "eco repair: [llength [unroute_touched $block $before_nets]] nets touched"

global_route -end_incremental
detailed_route -output_drc $::flow(reports)/6_eco_drc.rpt -verbose 1
check_antennas
save_stage 6_eco

extract_corners $::flow(dir)/6_eco.spef
report_port_clocks $::flow(reports)/6_eco_clocks.rpt
report_parasitic_stage 6_eco
