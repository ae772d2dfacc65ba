# ==============================================================================
# cts.tcl
# Clock trees, port budgets and timing repair
# ==============================================================================

source [file dirname [info script]]/lib/common.tcl
source [file dirname [info script]]/lib/corners.tcl

load_corner_stage 4_place
set block [ord::get_db_block]

# ==============================================================================
# Clock trees
# ==============================================================================

# The tree builder would put the SRAMs on a macro tree of their own, which
# clocks them well ahead of their registers. Their clock pins are taken off
# before the tree and hung on the register tree after it.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend sram_pins $pin [$pin getNet]
        $pin disconnect
    }
}

clock_tree_synthesis \
    -buf_list [concat $::tech(clock_buffers) $::tech(clock_inverters)] \
    -root_buf $::settings(clock_root) \
    -sink_clustering_size $::settings(clock_cluster) \
    -max_slew $::settings(clock_max_slew) \
    -max_skew $::settings(clock_max_skew)

# Nets of a tree that reach registers, found from its root
proc leaf_nets {net} {
    set found {}
    set leaf 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master in $::tech(clock_buffers) || $master in $::tech(clock_inverters)} {
            set found [concat $found [leaf_nets [[$inst findITerm Y] getNet]]]
        } else {
            set leaf 1
        }
    }
    if {$leaf} {
        lappend found $net
    }
    return $found
}

proc net_driver_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    return ""
}

# Each SRAM joins the leaf net whose driver is nearest its clock pin
foreach {pin net} $sram_pins {
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 1e12
    foreach leaf [leaf_nets $net] {
        set place [net_driver_place $leaf]
        if {$place eq ""} {
            continue
        }
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    $pin connect $best
    puts [format "cts: %s clock on %s, driver %.1f um away" [[$pin getInst] getName] [$best getName] \
        [expr {$best_distance / 1000.0}]]
}

# ==============================================================================
# Port budgets
# ==============================================================================

# Port delays count from the registers' mean clock arrival once the tree
# stands, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_port_clocks $::flow(reports)/5_cts_clocks.rpt
report_clock_skew

# ==============================================================================
# Timing repair
# ==============================================================================

repair_timing -setup -setup_margin $::settings(setup_margin)

# The fast corner binds hold, and the SRAM inputs need 50 ps of it.
repair_timing -hold -hold_margin $::settings(hold_margin)

# Shift mode times the chains, which the functional constraints hold off by
# the scan enable. Its constraints are read over the functional ones for a
# hold repair of the chains, and the functional ones are read again after.
read_sdc $::settings(shift_sdc)
repair_timing -hold -hold_margin $::settings(hold_margin)
read_constraints

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_port_clocks $::flow(reports)/5_cts_clocks.rpt
report_stage 5_cts
save_stage 5_cts
