# ==============================================================================
# eco_steps.tcl
# Snapshots, legalization and reroute of the ECO stages
# ==============================================================================

# ------------------------------------------------------------------------------
# Snapshots
# ------------------------------------------------------------------------------

# Master and place of every cell
proc cell_states {block} {
    set states {}
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}

# Pins of every signal net, with their cells' masters and places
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
        foreach bterm [$net getBTerms] {
            lappend pins [list [$bterm getName]]
        }
        dict set states [$net getName] [lsort $pins]
    }
    return $states
}

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# Cells of the snapshot keep their sites while the rest is legalized
proc lock_cells {block before} {
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}

proc unlock_cells {block} {
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}

# ------------------------------------------------------------------------------
# Names
# ------------------------------------------------------------------------------

# Cells and nets that a repair added take the ECO's prefix, numbered on
# from those already there. Cells of the snapshot or of the list keep their
# names.
proc prefix_new {block before_cells before_nets prefix {keep {}}} {
    set count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before_cells $name] && ![string match $prefix* $name] && [lsearch -exact $keep $name] < 0} {
            while {[$block findInst ${prefix}repair_$count] ne "NULL"} {
                incr count
            }
            $inst rename ${prefix}repair_$count
        }
    }
    set count 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {![$net isSpecial] && ![dict exists $before_nets $name] && ![string match $prefix* $name]
                && [llength [$net getBTerms]] == 0} {
            while {[$block findNet ${prefix}repair_net_$count] ne "NULL"} {
                incr count
            }
            $net rename ${prefix}repair_net_$count
        }
    }
}

# ------------------------------------------------------------------------------
# Changes
# ------------------------------------------------------------------------------

# Cells added, removed, resized and moved against a snapshot, as lines of
# kind, name and master
proc cell_changes {block before} {
    set after [cell_states $block]
    set lines {}
    dict for {name state} $after {
        if {![dict exists $before $name]} {
            lappend lines [list added $name [lindex $state 0]]
        } elseif {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
            lappend lines [list resized $name [lindex $state 0]]
        } elseif {[dict get $before $name] ne $state} {
            lappend lines [list moved $name [lindex $state 0]]
        }
    }
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            lappend lines [list removed $name [lindex $state 0]]
        }
    }
    return $lines
}

proc write_changes {lines path} {
    set channel [open $path w]
    foreach line $lines {
        puts $channel [join $line \t]
    }
    close $channel
}

# Nets whose pins changed or moved lose their wires, so that they are routed
# again. Returns their names.
proc unroute_touched {block before} {
    set touched {}
    dict for {name pins} [net_states $block] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
            continue
        }
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend touched $name
    }
    return $touched
}
