# ==============================================================================
# route.tcl
# Global and detailed route of the nets that the edit touched
# ==============================================================================

source [file dirname [info script]]/../lib/common.tcl
source [file dirname [info script]]/../lib/corners.tcl
source [file dirname [info script]]/settings.tcl

set ::clock_tree_built 1
load_corner_stage 6_eco1_edit
set block [ord::get_db_block]

foreach {layer adjustment} $::settings(layer_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
puts "eco route: $unrouted nets without wires"

# The edit left its touched nets without wires. An incremental route
# opened on the loaded database gives them new guides where their pins
# changed, and the detailed route wires them from those.

global_route -start_incremental
global_route -end_incremental -congestion_report_file $::flow(reports)/6_eco1_congestion.rpt

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route -output_drc $::flow(reports)/6_eco1_route_drc.rpt -verbose 1
check_antennas
save_stage 6_eco1_route
