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

# Nets whose pins changed or moved lose their wires and their global route
# guides, so that they are routed again. A net that keeps stale guides is
# estimated along its old route. Returns their names.
proc unroute_touched {block before} {
    set touched {}
    dict for {name pins} [net_states $block] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
            continue
        }
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        lappend touched $name
    }
    return $touched
}

proc write_names {names path} {
    set channel [open $path w]
    puts -nonewline $channel [join [concat [lsort $names] {{}}] \n]
    close $channel
}

# ------------------------------------------------------------------------------
# Holds for repair
# ------------------------------------------------------------------------------

# Released cells and nets are held by dont-touch, which the repair commands
# honour. A released net whose pins the edit changed may be repaired, by a
# resize of its released driver in the first pass and by buffers in the
# second. Cells and nets of the ECO are always free.
proc boundary_nets {block before_nets prefix} {
    set nets {}
    dict for {name pins} [net_states $block] {
        if {[string match $prefix* $name] || ![dict exists $before_nets $name]} {
            continue
        }
        if {[dict get $before_nets $name] ne $pins} {
            lappend nets [$block findNet $name]
        }
    }
    return $nets
}

proc released_driver {net before_cells} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [dict exists $before_cells [$inst getName]]
                && ![[$inst getMaster] isBlock] && ![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    return ""
}

proc hold_released {block before_cells before_nets boundary pass} {
    set free_nets {}
    set free_cells {}
    foreach net $boundary {
        if {$pass eq "buffer"} {
            dict set free_nets [$net getName] 1
        } elseif {[set driver [released_driver $net $before_cells]] ne ""} {
            dict set free_cells [$driver getName] 1
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        $inst setDoNotTouch [expr {[dict exists $before_cells $name] && ![dict exists $free_cells $name]}]
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {![$net isSpecial]} {
            $net setDoNotTouch [expr {[dict exists $before_nets $name] && ![dict exists $free_nets $name]}]
        }
    }
}

proc clear_holds {block} {
    foreach inst [$block getInsts] {
        $inst setDoNotTouch 0
    }
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            $net setDoNotTouch 0
        }
    }
}

# ------------------------------------------------------------------------------
# Pin access beside held wires
# ------------------------------------------------------------------------------

# Released wires stay where they are through the ECO's routing, so a new or
# resized cell must sit where each of its pins can reach a free M2 track
# and climb to a free M3 track. The wires are indexed by track in bins.
set ::access(bin)        2000
set ::access(pad)        54
set ::access(own)        18
set ::access(climb)      200
set ::access(reach)      {3000 10000 30000}
set ::access(away)       2000

proc index_add {layer track low high} {
    set bin $::access(bin)
    for {set b [expr {$low / $bin}]} {$b <= $high / $bin} {incr b} {
        lappend ::access_index($layer,$track,$b) [list $low $high]
    }
}

proc index_free {layer track low high} {
    set bin $::access(bin)
    for {set b [expr {$low / $bin}]} {$b <= $high / $bin} {incr b} {
        if {![info exists ::access_index($layer,$track,$b)]} {
            continue
        }
        foreach span $::access_index($layer,$track,$b) {
            if {[lindex $span 0] <= $high && [lindex $span 1] >= $low} {
                return 0
            }
        }
    }
    return 1
}

proc index_shape {layer xl yl xh yh {key ""}} {
    if {$key eq ""} {
        set key $layer
    }
    if {$layer eq "M2"} {
        foreach track [tracks_between M2 [expr {$yl - 8}] [expr {$yh + 8}]] {
            index_add $key $track $xl $xh
        }
    } elseif {$layer eq "M3"} {
        foreach track [tracks_between M3 [expr {$xl - 9}] [expr {$xh + 9}]] {
            index_add $key $track $yl $yh
        }
    }
}

proc tracks_between {layer low high} {
    set grid $::track_grid($layer)
    set first [expr {[lsearch -sorted -integer -bisect $grid [expr {$low - 1}]] + 1}]
    set result {}
    for {set k $first} {$k < [llength $grid] && [lindex $grid $k] <= $high} {incr k} {
        lappend result [lindex $grid $k]
    }
    return $result
}

# Wires of every net that keeps them go into the index, and the power
# rails apart, since cells are drawn to abut them
proc index_held {block} {
    array unset ::access_index
    set tech [$block getTech]
    foreach layer {M2 M3} {
        set grid [$block findTrackGrid [$tech findLayer $layer]]
        set ::track_grid($layer) [lsort -integer -unique [expr {$layer eq "M2" ? [$grid getGridY] : [$grid getGridX]}]]
    }
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia] && [[$box getTechLayer] getName] eq "M2"} {
                        index_shape M2 [$box xMin] [$box yMin] [$box xMax] [$box yMax] S2
                    } elseif {![$box isVia] && [[$box getTechLayer] getName] eq "M3"} {
                        index_shape M3 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                    }
                }
            }
            continue
        }
        if {[$net getWire] eq "NULL"} {
            continue
        }
        $iterator begin [$net getWire]
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            foreach layer $layers {
                index_shape $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
        }
    }
}

# An access for one pin: a via at an M2 track inside one of its M1 shapes,
# a free pad around it, and a free M2 run to an M3 track that is free at
# that height. The run and the climb are reserved, so that later pins find
# others.
proc pin_access {shapes {pad 0}} {
    if {!$pad} {
        set pad $::access(pad)
    }
    set own $::access(own)
    foreach box $shapes {
        lassign $box xl yl xh yh
        set centres {}
        for {set x [expr {$xl + 9}]} {$x <= $xh - 9} {incr x 18} {
            lappend centres $x
        }
        if {![llength $centres]} {
            continue
        }
        foreach track [tracks_between M2 [expr {$yl + 9}] [expr {$yh - 9}]] {
            foreach x $centres {
                if {![index_free M2 $track [expr {$x - $pad}] [expr {$x + $pad}]]
                        || ![index_free S2 $track [expr {$x - $pad}] [expr {$x + $pad}]]
                        || ![index_free R2 $track [expr {$x - 2 * $own}] [expr {$x + 2 * $own}]]} {
                    continue
                }
                set climbs [tracks_between M3 [expr {$x - $::access(climb)}] [expr {$x + $::access(climb)}]]
                foreach column [lsort -command [list by_distance $x] $climbs] {
                    set low [expr {min($x, $column)}]
                    set high [expr {max($x, $column)}]
                    if {[index_free M2 $track [expr {$low - $pad}] [expr {$high + $pad}]]
                            && [index_free S2 $track [expr {$low - $pad}] [expr {$high + $pad}]]
                            && [index_free R2 $track [expr {$low - 2 * $own}] [expr {$high + 2 * $own}]]
                            && [index_free M3 $column [expr {$track - $pad}] [expr {$track + $pad}]]
                            && [index_free R3 $column [expr {$track - 2 * $own}] [expr {$track + 2 * $own}]]} {
                        return [list $track [expr {$low - $own}] [expr {$high + $own}] $column]
                    }
                }
            }
        }
    }
    return ""
}

proc by_distance {x a b} {
    return [expr {abs($a - $x) - abs($b - $x)}]
}

# M1 shapes of each signal pin, placed with the cell
proc signal_pins {inst} {
    lassign [$inst getLocation] x0 y0
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        set shapes {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M1"} {
                    continue
                }
                set xl [$box xMin]
                set xh [$box xMax]
                set yl [$box yMin]
                set yh [$box yMax]
                if {$orient in {MY R180}} {
                    lassign [list [expr {$width - $xh}] [expr {$width - $xl}]] xl xh
                }
                if {$orient in {MX R180}} {
                    lassign [list [expr {$height - $yh}] [expr {$height - $yl}]] yl yh
                }
                lappend shapes [list [expr {$x0 + $xl}] [expr {$y0 + $yl}] [expr {$x0 + $xh}] [expr {$y0 + $yh}]]
            }
        }
        lappend pins $shapes
    }
    return $pins
}

# Reserves an access for every pin of the cell where it stands, or none.
# A pin must have a second access apart from the reserved one, or a single
# one with twice the clearance, because the router may take any, and with
# a single tight one it met spacing misses beside the held wires that it
# could not mend.
proc reserve_cell {inst} {
    if {![obstructions_clear $inst]} {
        return 0
    }
    set reserved {}
    foreach shapes [signal_pins $inst] {
        set found [pin_access $shapes]
        set spare ""
        if {$found ne ""} {
            reserve_access $found
            lappend reserved $found
            set spare [pin_access $shapes]
            if {$spare eq ""} {
                release_access $found
                set reserved [lrange $reserved 0 end-1]
                set found [pin_access $shapes [expr {2 * $::access(pad)}]]
                if {$found ne ""} {
                    reserve_access $found
                    lappend reserved $found
                    set spare $found
                }
            }
        }
        if {$spare eq ""} {
            foreach entry $reserved {
                release_access $entry
            }
            return 0
        }
    }
    return 1
}

# Some cells, such as the scan flops, draw M2 inside, which must keep its
# spacing from the held wires over the site
proc obstructions_clear {inst} {
    lassign [$inst getLocation] x0 y0
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    set shapes {}
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
            lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
                    lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    foreach shape $shapes {
        lassign $shape xl yl xh yh
        if {$orient in {MY R180}} {
            lassign [list [expr {$width - $xh}] [expr {$width - $xl}]] xl xh
        }
        if {$orient in {MX R180}} {
            lassign [list [expr {$height - $yh}] [expr {$height - $yl}]] yl yh
        }
        set space $::access(own)
        foreach track [tracks_between M2 [expr {$y0 + $yl - 2 * $space}] [expr {$y0 + $yh + 2 * $space}]] {
            if {![index_free M2 $track [expr {$x0 + $xl - 2 * $space}] [expr {$x0 + $xh + 2 * $space}]]} {
                return 0
            }
        }
    }
    return 1
}

# Reservations are kept apart from the held wires, and are checked at the
# spacing of new wires to each other, which the router can still arrange
proc reserve_access {entry} {
    lassign $entry track low high column
    index_add R2 $track $low $high
    index_add R3 $column [expr {$track - $::access(own)}] [expr {$track + $::access(own)}]
}

proc release_access {entry} {
    lassign $entry track low high column
    set own $::access(own)
    foreach {layer key span} [list R2 $track [list $low $high] R3 $column [list [expr {$track - $own}] [expr {$track + $own}]]] {
        set bin $::access(bin)
        for {set b [expr {[lindex $span 0] / $bin}]} {$b <= [lindex $span 1] / $bin} {incr b} {
            set list $::access_index($layer,$key,$b)
            set at [lsearch -exact $list $span]
            set ::access_index($layer,$key,$b) [lreplace $list $at $at]
        }
    }
}

# Rows by height, with their span, orientation and site width, and the
# cells placed in each
proc index_rows {block} {
    array unset ::row_cells
    array unset ::rows
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend ::rows([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    }
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        lappend ::row_cells([$box yMin]) [list [$box xMin] [$box xMax]]
    }

    # Fence regions, such as the bus band, and placement blockages keep the
    # ECO's cells out
    set ::keepout {}
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend ::keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend ::keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc kept_out {xl yl xh yh} {
    foreach box $::keepout {
        lassign $box bxl byl bxh byh
        if {$xl < $bxh && $xh > $bxl && $yl < $byh && $yh > $byl} {
            return 1
        }
    }
    return 0
}

proc site_free {y xl xh} {
    if {![info exists ::row_cells($y)]} {
        return 1
    }
    foreach span $::row_cells($y) {
        if {[lindex $span 0] < $xh && [lindex $span 1] > $xl} {
            return 0
        }
    }
    return 1
}

# Free sites for a cell of this width within a distance of a place,
# nearest first
proc free_sites {x0 y0 width reach} {
    set candidates {}
    foreach y [array names ::rows] {
        if {abs($y - $y0) > $reach} {
            continue
        }
        set spans [lsort -integer -index 0 [expr {[info exists ::row_cells($y)] ? $::row_cells($y) : {}}]]
        foreach segment $::rows($y) {
            lassign $segment xl xh orient step
            set start $xl
            foreach span [concat $spans [list [list $xh $xh]]] {
                lassign $span low high
                set low [expr {min($low, $xh)}]
                set first [expr {$start + max(0, ($x0 - $reach - $start) / $step) * $step}]
                for {set x $first} {$x + $width <= $low && $x <= $x0 + $reach} {incr x $step} {
                    lappend candidates [list [expr {abs($x - $x0) + abs($y - $y0)}] $x $y $orient]
                }
                set start [expr {max($start, $high)}]
            }
        }
    }
    return [lsort -integer -index 0 $candidates]
}

# Cells whose pins have no access move to the nearest free sites where
# they do, searched in widening rings, and forced cells move away from
# where they stand. Returns the names of the moved cells.
proc place_for_access {block cells {force {}}} {
    index_held $block
    index_rows $block
    set failed {}
    foreach inst $cells {
        set box [$inst getBBox]
        if {[kept_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]] || ![reserve_cell $inst]} {
            lappend failed $inst
        }
    }
    set moved {}
    foreach inst [concat $failed $force] {
        lassign [$inst getLocation] x0 y0
        set width [[$inst getMaster] getWidth]
        set box [$inst getBBox]
        if {$inst ni $force} {
            set list $::row_cells($y0)
            set at [lsearch -exact $list [list [$box xMin] [$box xMax]]]
            set ::row_cells($y0) [lreplace $list $at $at]
        }
        set placed 0
        foreach reach $::access(reach) {
            foreach candidate [free_sites $x0 $y0 $width $reach] {
                lassign $candidate distance x y orient
                if {![site_free $y $x [expr {$x + $width}]] || ($inst in $force && $distance < $::access(away))
                        || [kept_out $x $y [expr {$x + $width}] [expr {$y + [[$inst getMaster] getHeight]}]]} {
                    continue
                }
                $inst setOrient $orient
                $inst setLocation $x $y
                if {[reserve_cell $inst]} {
                    lappend ::row_cells($y) [list $x [expr {$x + $width}]]
                    lappend moved [$inst getName]
                    set placed 1
                    break
                }
            }
            if {$placed} {
                break
            }
        }
        if {!$placed} {
            error "eco access: no site with pin access for [$inst getName] within [lindex $::access(reach) end] of its place"
        }
    }
    return $moved
}

# ------------------------------------------------------------------------------
# Routing beside held wires
# ------------------------------------------------------------------------------

# The router rips up neighbours to make room, whatever their wire type, so
# every net that keeps its wires is turned special for the route, with its
# shapes copied as fixed special wires. Its own wire is detached meanwhile,
# or the router's last check counts each via twice, and is attached again
# afterwards with its guides untouched.
proc hold_wires {block} {
    set held {}
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        set swire [odb::dbSWire_create $net FIXED]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        dict set held [$net getName] [list $wire [wire_state $net] $guides]
        $wire detach
        $net setSpecial
    }
    return $held
}

# The global router clears the guides of every net, held ones too, so
# those are made again as they were
proc restore_guides {net guides} {
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    set box [odb::Rect]
    foreach entry $guides {
        lassign $entry layer via_layer xl yl xh yh congested jumper term
        $box init $xl $yl $xh $yh
        set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
        $guide setIsJumper $jumper
        $guide setIsConnectedToTerm $term
    }
}

proc wire_state {net} {
    set wire [$net getWire]
    return [list [$wire getLength] [$wire length] [llength [$net getGuides]]]
}

proc release_wires {block held} {
    set changed {}
    dict for {name entry} $held {
        lassign $entry wire state guides
        set net [$block findNet $name]
        restore_guides $net $guides
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        if {[$net getWire] ne "NULL"} {
            lappend changed $name
            continue
        }
        $wire attach $net
        if {[wire_state $net] ne $state} {
            lappend changed $name
        }
    }
    if {[llength $changed]} {
        error "eco route: [llength $changed] held nets changed, such as [lrange $changed 0 4]"
    }
}

# Nets and places of the violations in a report of the router
proc read_violations {path} {
    if {![file exists $path]} {
        error "eco route: no violation report $path"
    }
    set channel [open $path]
    set violations {}
    set nets {}
    set insts {}
    foreach line [split [read $channel] \n] {
        if {[regexp {srcs:(.*)} $line -> sources]} {
            set nets [lmap word [regexp -all -inline {net:\S+} $sources] { string range $word 4 end }]
            set insts [lmap word [regexp -all -inline {inst:\S+} $sources] { string range $word 5 end }]
        } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\)} $line -> xl yl xh yh]} {
            lappend violations [list $nets $xl $yl $xh $yh $insts]
            set nets {}
            set insts {}
        }
    }
    close $channel
    return $violations
}

# Routes the nets without wires beside the held ones. Where the router
# leaves violations, the movable cells beside them move to other sites and
# their nets are routed again, for a few rounds. The rounds before the last
# stop early, since a violation beside held wires that the first iterations
# leave is seldom mended by the later ones.
proc route_held {block movable name} {
    set dbu [$block getDbUnitsPerMicron]
    for {set round 1} {$round <= $::eco(route_rounds)} {incr round} {
        set report $::flow(reports)/${name}_drc_$round.rpt
        set held [hold_wires $block]
        puts "eco route: round $round holds [dict size $held] nets"
        global_route -congestion_report_file $::flow(reports)/${name}_congestion_$round.rpt
        if {$round < $::eco(route_rounds)} {
            detailed_route -output_drc $report -verbose 1 -droute_end_iter $::eco(route_iterations)
        } else {
            detailed_route -output_drc $report -verbose 1
        }
        release_wires $block $held
        set violations [read_violations $report]
        puts "eco route: round $round leaves [llength $violations] violations"
        if {![llength $violations]} {
            return
        }
        if {$round == $::eco(route_rounds)} {
            error "eco route: [llength $violations] violations left after $round rounds"
        }

        set cells {}
        set nets {}
        foreach violation $violations {
            lassign $violation names xl yl xh yh inst_names
            set margin 1.0
            foreach inst_name $inst_names {
                set inst [$block findInst $inst_name]
                if {$inst ne "NULL" && [dict exists $movable [$inst getName]]} {
                    dict set cells [$inst getName] $inst
                }
            }
            foreach net_name $names {
                set net [$block findNet $net_name]
                if {$net eq "NULL"} {
                    continue
                }
                lappend nets $net
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    set box [$inst getBBox]
                    if {[dict exists $movable [$inst getName]]
                            && [$box xMax] >= ($xl - $margin) * $dbu && [$box xMin] <= ($xh + $margin) * $dbu
                            && [$box yMax] >= ($yl - $margin) * $dbu && [$box yMin] <= ($yh + $margin) * $dbu} {
                        dict set cells [$inst getName] $inst
                    }
                }
            }
        }
        if {![dict size $cells]} {
            error "eco route: no movable cell beside the [llength $violations] violations left"
        }
        place_for_access $block {} [dict values $cells]
        check_placement -verbose
        foreach inst [dict values $cells] {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                    lappend nets [$iterm getNet]
                    dict set ::routed_nets [[$iterm getNet] getName] 1
                }
            }
        }
        set count 0
        foreach net [lsort -unique $nets] {
            if {![dict exists $::routed_nets [$net getName]]} {
                continue
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            foreach guide [$net getGuides] {
                odb::dbGuide_destroy $guide
            }
            incr count
        }
        puts "eco route: round $round moves [dict size $cells] cells and takes the wires of $count nets"
    }
}

# ------------------------------------------------------------------------------
# Clock leaves
# ------------------------------------------------------------------------------

# A clock leaf that gained registers keeps the slew that the tree was built
# to, by the smallest larger size of its released buffer that gives it.
# Returns the resized buffers.
set ::clock_sizes {2 3 4 4f 5 6f 8 10 12 12f 16f 24}

proc leaf_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {[llength $pin]} {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}

proc repair_clock_slew {block nets limit} {
    set resized {}
    foreach net $nets {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^BUFx([0-9]+f?)_ASAP7_75t_([A-Z]+)$} [[$driver getMaster] getName] -> size vt]} {
            continue
        }
        set slew [leaf_slew $net]
        set start [[$driver getMaster] getName]
        foreach larger [lrange $::clock_sizes [expr {[lsearch -exact $::clock_sizes $size] + 1}] end] {
            if {$slew <= $limit} {
                break
            }
            replace_cell [$driver getName] BUFx${larger}_ASAP7_75t_$vt
            set slew [leaf_slew $net]
        }
        if {[[$driver getMaster] getName] ne $start} {
            lappend resized [$driver getName]
            puts [format "eco repair: %s from %s to %s, leaf slew %.1f ps" [$driver getName] $start \
                [[$driver getMaster] getName] $slew]
        }
        if {$slew > $limit} {
            error [format "eco repair: the leaf %s keeps a slew of %.1f ps, above %.1f ps" [$net getName] $slew $limit]
        }
    }
    return $resized
}
