# ==============================================================================
# equiv_netlist.tcl
# Placed netlist for the equivalence checker
# ==============================================================================

# The scan outputs have no counterpart in the RTL, so the checker gets a
# copy of the netlist without them, and without taps and fill.
source $::env(FLOW_TECH)
read_lef $::tech(lef_tech)
foreach lef [concat $::tech(lef_cells) $::tech(lef_macros)] {
    read_lef $lef
}
foreach lib [concat $::tech(lib_slow) $::tech(lib_macros)] {
    read_liberty $lib
}
read_db $::env(EQUIV_DB)

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}
set physical [list $::tech(tap_cell)]
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
    if {[$master getType] eq "CORE_SPACER"} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)
