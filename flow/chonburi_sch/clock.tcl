# ==============================================================================
# clock.tcl
# Clock trees, port budgets and timing repair
# ==============================================================================

source [file dirname [info script]]/../lib/common.tcl
source [file dirname [info script]]/../lib/corners.tcl

load_corner_stage 4_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# ==============================================================================
# Port buffers
# ==============================================================================

# The scan output gates are made after the port buffers of placement, so
# each output that a gate drives gets a buffer by its pin. The north pins
# lie over the bus band, whose region holds only its members.
set band [$block findGroup bus_band]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    set driver [net_driver [$bterm getNet]]
    if {$driver eq "" || [string match BUF* [[$driver getMaster] getName]]} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    insert_buffer -buffer_cell $::settings(port_buffer) -net [[$bterm getNet] getName] \
        -location [list $x $y] -buffer_name port_buffer -net_name port_net
    set buffer [net_driver [$bterm getNet]]
    if {$band ne "NULL"} {
        $band addInst $buffer
    }
    puts "cts: [$bterm getName] buffered after [$driver getName]"
}
detailed_placement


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

# Each SRAM gets a buffer of its own beside the leaf buffer nearest its
# clock pin, driven from the same net. Hung on the leaf net itself, the SRAM
# pin and its wire raised the leaf's clock slew to 97 ps at typical. Leaf
# inverters are passed over, since their input has the other polarity.
foreach {pin net} $sram_pins {
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 1e12
    foreach leaf [leaf_nets $net] {
        set driver [net_driver $leaf]
        if {$driver eq "" || [[$driver getMaster] getName] ni $::tech(clock_buffers)} {
            continue
        }
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    set parent [[$best findITerm A] getNet]
    $pin connect $parent
    set name [[$pin getInst] getName]
    set buffer [insert_buffer -buffer_cell [[$best getMaster] getName] \
        -load_pins [list $name/[[$pin getMTerm] getName]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clkbuf_sram -net_name clknet_sram]
    [[[$pin getInst] findITerm clk] getNet] setSigType CLOCK
    puts [format "cts: %s clock from %s beside %s, %.1f um away" $name [$parent getName] [$best getName] \
        [expr {double($best_distance) / $dbu}]]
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
