# ==============================================================================
# regions.tcl
# Run 25's first fence of the first bus stage, kept as the probe's failing case
# ==============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]
set row_height [expr {round(0.27 * $dbu)}]
set band_bottom [expr {$core_bottom + int(ceil(($core_top - $core_bottom - $::settings(band_height) * $dbu) / double($row_height))) * $row_height}]
set stage_width [expr {round($::settings(stage_width) * $dbu)}]

# Buffers and inverters in a row behind a net, up to the next other cell
proc repeaters_after {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            continue
        }
        lappend found $inst
        set found [concat $found [repeaters_after [[$inst findITerm Y] getNet]]]
    }
    return $found
}

# Buffers and inverters in a row ahead of a net, and the cell that drives them
proc repeaters_before {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            return [concat [list $inst] [repeaters_before [[$inst findITerm A] getNet]]]
        }
        return [list $inst]
    }
    return {}
}

# Loads of a net behind its buffers and inverters
proc loads_after {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            set found [concat $found [loads_after [[$inst findITerm Y] getNet]]]
        } else {
            lappend found $inst
        }
    }
    return $found
}

# Registers behind the gates in a list, such as the first bus stage behind
# its synchronous reset gate
proc registers_after {cells} {
    set found {}
    foreach inst $cells {
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} {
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

# Stage one with the buffers from fab_in_data, stage two with the buffers
# to fab_out_data, and the repeaters between the stages. Cells of the
# north pins join the band too.
proc bus_members {block} {
    set members(west) {}
    set members(east) {}
    set members(band) {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[string match fab_in_data* $name]} {
            set loads [loads_after $net]
            set members(west) [concat $members(west) [repeaters_after $net] $loads [registers_after $loads]]
        } elseif {[string match fab_out_data* $name]} {
            set cells [repeaters_before $net]
            set members(east) [concat $members(east) $cells]
            set flop [lindex $cells end]
            set data [[$flop findITerm D] getNet]
            set members(band) [concat $members(band) [lrange [repeaters_before $data] 0 end-1]]
        } elseif {[regexp {^(apb_|rst_|scan_)} $name] && [$bterm getIoType] eq "INPUT"} {
            set members(band) [concat $members(band) [lrange [repeaters_after $net] 0 0]]
        } elseif {[regexp {^(apb_|scan_)} $name]} {
            set driver [lindex [repeaters_before $net] 0]
            if {[regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
                lappend members(band) $driver
            }
        }
    }
    foreach side {west east band} {
        set members($side) [lsort -unique $members($side)]
    }
    return [array get members]
}

proc join_groups {block} {
    array set members [bus_members $block]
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

# Each stage stands in its own box at one end of the band, and the band
# between them is kept for the repeaters and the north pin buffers.
set boxes(west) [list $core_left $band_bottom [expr {$core_left + $stage_width}] $core_top]
set boxes(east) [list [expr {$core_right - $stage_width}] $band_bottom $core_right $core_top]
set boxes(band) [list [expr {$core_left + $stage_width}] $band_bottom [expr {$core_right - $stage_width}] $core_top]
foreach side {west east band} {
    set region [odb::dbRegion_create $block bus_$side]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}$boxes($side)
    odb::dbGroup_create $region bus_$side
}
join_groups $block
