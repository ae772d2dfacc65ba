# ==============================================================================
# regions.tcl
# Bus band regions and their members of the derivative
# ==============================================================================

# The released script draws the regions from the core area and the
# settings, and joins its members: the first stage's input buffers and
# reset gates, the second stage with its output buffers, and the north pin
# buffers. Its search stops at each stage's synchronous reset gate, so the
# first stage's registers are left to the placer, which spreads them along
# the band. The derivative adds them here, with the second stage's reset
# gates and the repeaters of the crossing.
source [file join [file dirname $::flow(block)] chonburi_sch regions.tcl]

# Registers behind the gates in a list
proc registers_after {cells} {
    set found {}
    foreach inst $cells {
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                set register [$load getInst]
                if {[$load isInputSignal] && [string match "*DF*" [[$register getMaster] getName]]} {
                    lappend found $register
                }
            }
        }
    }
    return $found
}

# The buffers and inverters that a cell's outputs drive, up to the next
# other cells
proc repeaters_from {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set found [concat $found [repeaters_after [$iterm getNet]]]
        }
    }
    return $found
}

# The released members, and in the west box the first stage's registers,
# in the east box the second stage's reset gates, and in the band the
# repeaters from the first stage to the second stage's gates
proc bus_members_sch64 {block} {
    array set members [bus_members $block]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[string match fab_in_data* [$bterm getName]]} {
            foreach register [registers_after [loads_after $net]] {
                lappend members(west) $register
                set members(band) [concat $members(band) [repeaters_from $register]]
            }
        } elseif {[string match fab_out_data* [$bterm getName]]} {
            set flop [lindex [repeaters_before $net] end]
            set gate [lindex [repeaters_before [[$flop findITerm D] getNet]] end]
            if {$gate ne "" && ![string match "*DF*" [[$gate getMaster] getName]]} {
                lappend members(east) $gate
            }
        }
    }
    foreach side {west east band} {
        set members($side) [lsort -unique $members($side)]
    }
    return [array get members]
}

# Each cell joins the group of the part that it belongs to. Repair keeps a
# cell's group when it moves or reuses the cell, and gives some new cells
# the group of the register that drives them, so a repeater that setup
# repair took along the crossing can stand in the west box's group. Such a
# cell leaves that group here, before legalization, which would otherwise
# take it back into the box across the band.
proc join_groups {block} {
    array set members [bus_members_sch64 $block]
    foreach side {west east band} {
        foreach inst $members($side) {
            set part($inst) $side
        }
    }
    set left 0
    foreach side {west east band} {
        set group [$block findGroup bus_$side]
        foreach inst [$group getInsts] {
            if {![info exists part($inst)] || $part($inst) ne $side} {
                $group removeInst $inst
                incr left
            }
        }
    }
    puts "place: $left cells leave a part of the bus band that they do not belong to"
    foreach side {west east band} {
        set group [$block findGroup bus_$side]
        set count 0
        foreach inst $members($side) {
            if {[$inst getGroup] eq "NULL"} {
                $group addInst $inst
                incr count
            }
        }
        puts "place: $count cells join the $side part of the bus band"
    }
}
join_groups $block
