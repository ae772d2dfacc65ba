# ==============================================================================
# scan_stitch.tcl
# Scan chains stitched by placement
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Flops by clock domain
# ------------------------------------------------------------------------------

set domains {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    if {[llength $clocks] != 1} {
        error "scan stitch: [$inst getName] is clocked by [llength $clocks] clocks"
    }
    dict lappend domains [get_full_name [lindex $clocks 0]] $inst
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# Each chain of a domain takes a slice of its flops across the die, and
# runs through the slice in strips of this height, turning at each strip.
set strip_height [expr {10.0 * [$block getDbUnitsPerMicron]}]

proc chain_order {flops strip_height} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set strip [expr {int($y / $strip_height)}]
        set along [expr {$strip % 2 ? -$x : $x}]
        lappend keyed [list $strip $along $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }]
}

# A synchronizer's first stage samples a flop of another domain. No chain
# may end on one, since scan_out would then read a crossing.
proc first_stage {inst clock} {
    lassign [driver_of [[$inst findITerm D] getNet] 3] kind name
    if {$kind ne "inst"} {
        return 0
    }
    set driver [[ord::get_db_block] findInst $name]
    if {![string match *DF* [[$driver getMaster] getName]]} {
        return 0
    }
    set clocks [get_property [get_pins $name/CLK] clocks]
    return [expr {[get_full_name [lindex $clocks 0]] ne $clock}]
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

# Removes a tie-off left without loads, with the buffers in front of it
proc remove_dead_driver {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq ""} {
            return
        }
        set master [[$driver getMaster] getName]
        if {![regexp {^(BUF|INV|TIE)} $master]} {
            return
        }
        set next "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set next [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

set chain 0
set report {}
set gate_master [[ord::get_db] findMaster $::settings(scan_out_gate)]
set mode_net [[$block findBTerm scan_mode] getNet]

foreach {clock count} $::settings(scan_chains) {
    if {![dict exists $domains $clock]} {
        error "scan stitch: no scan flops on $clock"
    }
    set flops [dict get $domains $clock]
    set total [llength $flops]

    # Slices across the die, equal in count
    set by_x [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $flops]
    for {set slice 0} {$slice < $count} {incr slice} {
        set first [expr {$slice * $total / $count}]
        set last [expr {($slice + 1) * $total / $count - 1}]
        set order [chain_order [lrange $by_x $first $last] $strip_height]

        set end [expr {[llength $order] - 1}]
        set turns 0
        while {$turns < $end && [first_stage [lindex $order $end] $clock]} {
            set order [linsert [lrange $order 0 $end-1] 0 [lindex $order $end]]
            incr turns
        }

        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $previous
        }
        foreach inst $order {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
        }

        # The last flop of a chain may have no reset, so scan_out is gated
        # with scan_mode to be known from reset on in the functional mode.
        set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
        [$gate findITerm A] connect $previous
        [$gate findITerm B] connect $mode_net
        lassign [[lindex $order end] getLocation] gate_x gate_y
        $gate setLocation $gate_x $gate_y
        $gate setPlacementStatus PLACED

        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set old [$scan_out getNet]
        $scan_out disconnect
        set gated [odb::dbNet_create $block "scan_out_gated\[$chain\]"]
        [$gate findITerm Y] connect $gated
        $scan_out connect $gated
        remove_dead_driver $old

        lappend report [format "%-10s chain %2d  %5d flops" $clock $chain [llength $order]]
        incr chain
    }
}

set channel [open $::flow(reports)/scan_chains.rpt w]
puts $channel [join $report \n]
close $channel
puts "scan stitch: $chain chains"
puts [join $report \n]
