# ==============================================================================
# route.tcl
# Global and detailed route of the nets that the edit touched
# ==============================================================================

source [file dirname [info script]]/../lib/common.tcl
source [file dirname [info script]]/../lib/corners.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/eco_steps.tcl

set ::clock_tree_built 1
load_corner_stage 6_eco1_edit
set block [ord::get_db_block]

foreach {layer adjustment} $::eco(layer_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

set unrouted {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted $net
    }
}
puts "eco route: [llength $unrouted] nets without wires"

# Only the nets that the edit left without wires are routed. The others
# are held as fixed special wires, which the global router counts as
# blockages and the detailed router cannot move. Cells that the edit added
# or resized may move away from violations that the router leaves.
set movable {}
set channel [open $::flow(reports)/eco1_edit_cells.tsv]
foreach line [split [string trim [read $channel]] \n] {
    lassign [split $line \t] kind name
    if {$kind in {added resized}} {
        dict set movable $name 1
    }
}
close $channel
set ::routed_nets {}
foreach net $unrouted {
    dict set ::routed_nets [$net getName] 1
}

route_held $block $movable 6_eco1_route

set missing {}
foreach net $unrouted {
    if {[$net getWire] eq "NULL" || ![llength [$net getGuides]]} {
        lappend missing [$net getName]
    }
}
if {[llength $missing]} {
    error "eco route: [llength $missing] nets without wires or guides, such as [lrange $missing 0 4]"
}
check_antennas
save_stage 6_eco1_route
