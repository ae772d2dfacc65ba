# ==============================================================================
# eco_guides.tcl
# Global route guide lengths of listed nets, by layer
# ==============================================================================

# Environment: FLOW_TECH, GUIDE_DB (database), GUIDE_NETS (file with a net
# name first on each line), GUIDE_OUT (file). Each guide box counts its long
# side less its short side, which is the run of a route through a row or
# column of gcells and nothing for a box that only holds a via.
source $::env(FLOW_TECH)
read_lef $::tech(lef_tech)
foreach lef [concat $::tech(lef_cells) $::tech(lef_macros)] {
    read_lef $lef
}
read_db $::env(GUIDE_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layers {M1 M2 M3 M4 M5 M6 M7}

set channel [open $::env(GUIDE_NETS)]
set names {}
foreach line [split [string trim [read $channel]] \n] {
    lappend names [lindex [split $line] 0]
}
close $channel
if {![llength $names]} {
    error "eco guides: no net listed in $::env(GUIDE_NETS)"
}

set out [open $::env(GUIDE_OUT) w]
set missing 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        incr missing
        continue
    }
    foreach layer $layers {
        set length($layer) 0
    }
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        if {![info exists length($layer)]} {
            continue
        }
        set box [$guide getBox]
        set dx [expr {[$box xMax] - [$box xMin]}]
        set dy [expr {[$box yMax] - [$box yMin]}]
        incr length($layer) [expr {max($dx, $dy) - min($dx, $dy)}]
    }
    set line $name
    foreach layer $layers {
        append line [format " %.3f" [expr {$length($layer) / double($dbu)}]]
    }
    puts $out $line
}
close $out
puts "eco guides: [expr {[llength $names] - $missing}] nets written, $missing not in the database"
