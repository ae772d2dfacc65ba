# ==============================================================================
# route.tcl
# Global route, repair, antennas and detailed route
# ==============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

set ::clock_tree_built 1
load_corner_stage 5_cts

# ==============================================================================
# Global route
# ==============================================================================

foreach {layer adjustment} $::settings(layer_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $::flow(reports)/6_congestion.rpt -verbose

# ==============================================================================
# Repair on global routes
# ==============================================================================

estimate_parasitics -global_routing
report_port_clocks $::flow(reports)/6_grt_clocks.rpt

global_route -start_incremental

# The scan enable and scan mode are held by case analysis in both modes, so
# the repair would pass over their nets. The case is lifted for the repair
# and set again with the constraints.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $::settings(slew_margin) -cap_margin $::settings(cap_margin)
read_constraints

repair_timing -setup -setup_margin $::settings(setup_margin)
repair_timing -hold -hold_margin $::settings(hold_margin)
read_sdc $::settings(shift_sdc)
repair_timing -hold -hold_margin $::settings(hold_margin)
read_constraints
detailed_placement
global_route -end_incremental -congestion_report_file $::flow(reports)/6_congestion.rpt

estimate_parasitics -global_routing
report_parasitic_stage 6_grt
save_stage 6_grt

# ==============================================================================
# Antennas
# ==============================================================================

# The kit gives no antenna rules and no diode, so only bridges can serve.
check_antennas
repair_antennas -jumper_only

# ==============================================================================
# Detailed route
# ==============================================================================

detailed_route -output_drc $::flow(reports)/6_route_drc.rpt -verbose 1
check_antennas
save_stage 6_route

# ==============================================================================
# Extracted timing
# ==============================================================================

# Extraction comes after the database is written, because it drops the
# patches that the router added.
extract_parasitics -ext_model_file $::tech(rcx_rules)
write_spef $::flow(dir)/6_route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::flow(dir)/6_route.spef
}
report_port_clocks $::flow(reports)/6_route_clocks.rpt
report_parasitic_stage 6_route
