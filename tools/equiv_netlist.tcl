# ==============================================================================
# equiv_netlist.tcl
# Placed netlist for the equivalence checker
# ==============================================================================

# The scan outputs have no counterpart in the RTL, so the checker gets a
# copy of the placed netlist without them, and without taps.
source $::env(FLOW_TECH)
read_lef $::tech(lef_tech)
foreach lef [concat $::tech(lef_cells) $::tech(lef_macros)] {
    read_lef $lef
}
foreach lib [concat $::tech(lib_slow) $::tech(lib_macros)] {
    read_liberty $lib
}
read_db $::env(FLOW_DIR)/4_place.odb

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells [list $::tech(tap_cell)] $::env(EQUIV_NETLIST)
