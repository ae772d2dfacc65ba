# ==============================================================================
# gate_macro_moved.tcl
# Aggregate SRAM moved off its grid onto its neighbour
# ==============================================================================

read_db $::env(CASE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Half a site across and one row upward from the SRAM below it
set below [[$block findInst u_leaf_vt.u_ram] getBBox]
set moved [$block findInst u_agg.u_ram]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[$below xMin] + round(0.027 * $dbu)}] [expr {[$below yMin] + round(0.27 * $dbu)}]
puts "case: [$moved getName] moved onto u_leaf_vt.u_ram"

write_db $::env(CASE_OUT)
