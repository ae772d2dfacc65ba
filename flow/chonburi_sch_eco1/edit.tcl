# ==============================================================================
# edit.tcl
# Changed cones copied into the released layout
# ==============================================================================

source [file dirname [info script]]/../lib/common.tcl
source [file dirname [info script]]/../lib/corners.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/eco_steps.tcl

set ::clock_tree_built 1
read_corner_libraries
read_db $::env(ECO_START)
read_constraints
set_routing_layers -signal $::settings(signal_layers) -clock $::settings(clock_layers)

set block [ord::get_db_block]
set prefix $::eco(prefix)

remove_fillers
set before_cells [cell_states $block]
set before_nets [net_states $block]

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

set ::added {}
set ::removed {}

proc attach {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc add_cell {block master name} {
    set found [[ord::get_db] findMaster $master]
    if {$found eq "NULL"} {
        error "eco edit: no master $master"
    }
    set inst [odb::dbInst_create $block $found $name]
    lappend ::added $inst
    return $inst
}

proc new_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# A port is taken behind its port buffer, where the logic of the released
# layout reads it
proc port_net {block name} {
    set net [[$block findBTerm $name] getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

# Bus bits inside a cell's name are escaped in the database
proc escaped {name} {
    return [string map [list \[ \\\[ \] \\\]] $name]
}

proc resolve {block reference} {
    set kind [lindex [split $reference :] 0]
    set name [string range $reference [expr {[string length $kind] + 1}] end]
    switch $kind {
        net { return [new_net $block $name] }
        port { return [port_net $block $name] }
        q {
            set inst [$block findInst [escaped $name]]
            if {$inst eq "NULL"} {
                error "eco edit: no register $name"
            }
            return [[$inst findITerm QN] getNet]
        }
        out {
            set slash [string last / $name]
            set inst [$block findInst [escaped [string range $name 0 $slash-1]]]
            return [[$inst findITerm [string range $name $slash+1 end]] getNet]
        }
        default { error "eco edit: no way to connect $reference" }
    }
}

# ==============================================================================
# Cones
# ==============================================================================

set cells {}
set pins {}
set registers {}
set channel [open $::env(ECO_CONES)]
foreach line [split [read $channel] \n] {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        cell { lappend cells [lrange $fields 1 end] }
        pin { lappend pins [lrange $fields 1 end] }
        register { lappend registers [lrange $fields 1 end] }
    }
}
close $channel

# New registers first, as scan flops like the rest, so that the cones can
# read their outputs
set new_flops {}
foreach entry $registers {
    lassign $entry name master reference
    if {[$block findInst [escaped $name]] ne "NULL"} {
        continue
    }
    if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> edge drive vt]} {
        error "eco edit: no scan twin for $master"
    }
    set flop [add_cell $block SDF${edge}x${drive}_ASAP7_75t_${vt} [escaped $name]]
    set output [new_net $block $prefix[string trim [regsub -all {[^A-Za-z0-9]+} [regsub {\$.*$} $name {}] _] _]]
    attach [$flop findITerm QN] $output
    lappend new_flops $flop
}
set new_flop_names [lmap flop $new_flops { $flop getName }]

foreach entry $cells {
    lassign $entry name master
    add_cell $block $master $name
}
foreach entry $pins {
    lassign $entry name pin reference
    attach [[$block findInst $name] findITerm $pin] [resolve $block $reference]
}

# Changed registers read the new cones, and the old cones are kept until
# the sweep
set old_inputs {}
foreach entry $registers {
    lassign $entry name master reference
    set d [[$block findInst [escaped $name]] findITerm D]
    if {[$d getNet] ne "NULL"} {
        lappend old_inputs [[$d getNet] getName]
    }
    attach $d [resolve $block $reference]
}

# ------------------------------------------------------------------------------
# Dead cells
# ------------------------------------------------------------------------------

# Cells whose outputs no longer reach a load are removed, back from the
# old inputs of the changed registers. Registers, macros and clock cells
# stay whatever they drive.
proc has_loads {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

set pending $old_inputs
while {[llength $pending]} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [has_loads $net]} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        continue
    }
    set master [$driver getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]} {
        continue
    }
    set live 0
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
            set live 1
        }
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    if {$live} {
        continue
    }
    set outputs [lmap iterm [$driver getITerms] { expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
    lappend ::removed [list [$driver getName] [$master getName]]
    odb::dbInst_destroy $driver
    foreach output $outputs {
        odb::dbNet_destroy $output
    }
    foreach input $inputs {
        lappend pending [$input getName]
    }
}
puts "eco edit: cones of [llength $registers] registers take [llength $::added] cells, [llength $::removed] dead cells removed"

# ==============================================================================
# Placement
# ==============================================================================

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Each new cell starts at the mean of the cells that it connects to, new
# cells at their current guess. Wide nets such as resets and scan mode
# are left out, so that they do not pull cells to the middle of the die.
set fixed {}
set position {}
foreach inst $::added {
    dict set position [$inst getName] {}
}
set neighbours {}
foreach inst $::added {
    set list {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $::eco(wide_net)} {
            continue
        }
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer ne $inst} {
                lappend list [$peer getName]
                if {![dict exists $position [$peer getName]] && ![dict exists $fixed [$peer getName]]} {
                    dict set fixed [$peer getName] [center $peer]
                }
            }
        }
    }
    dict set neighbours [$inst getName] $list
}

for {set round 0} {$round < $::eco(place_rounds)} {incr round} {
    foreach inst $::added {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach peer [dict get $neighbours [$inst getName]] {
            if {[dict exists $fixed $peer]} {
                lassign [dict get $fixed $peer] x y
            } elseif {[llength [dict get $position $peer]]} {
                lassign [dict get $position $peer] x y
            } else {
                continue
            }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        if {$count} {
            dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}

foreach inst $::added {
    set place [dict get $position [$inst getName]]
    if {![llength $place]} {
        error "eco edit: no connected cell places [$inst getName]"
    }
    lassign $place x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

lock_cells $block $before_cells
detailed_placement
unlock_cells $block

# Released wires stay, so new cells move where their pins can be reached
# beside them, before the clock leaves are chosen and the repair times them
# there
set moved [place_for_access $block $::added]
puts "eco edit: [llength $moved] of [llength $::added] new cells moved for pin access"

# ------------------------------------------------------------------------------
# Clock and scan of the new registers
# ------------------------------------------------------------------------------

# Each new register takes the clock leaf and scan enable of the nearest
# register of its unit whose clock passes no clock gate, where it stands
# after legalization, so that the leaf stays short
proc ungated {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return 1
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

set clock_nets {}
set unit_flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || ![string match $::eco(clock_unit)* [$inst getName]]
            || [lsearch -exact $new_flops $inst] >= 0} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $clock_nets [$net getName]]} {
        dict set clock_nets [$net getName] [ungated $net]
    }
    if {[dict get $clock_nets [$net getName]]} {
        lappend unit_flops $inst
    }
}
proc nearest {inst candidates} {
    lassign [center $inst] x y
    set best ""
    set distance 1e30
    foreach other $candidates {
        lassign [center $other] other_x other_y
        set d [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$d < $distance} {
            set distance $d
            set best $other
        }
    }
    return $best
}
foreach flop $new_flops {
    set peer [nearest $flop $unit_flops]
    attach [$flop findITerm CLK] [[$peer findITerm CLK] getNet]
    attach [$flop findITerm SE] [[$peer findITerm SE] getNet]
    puts "eco edit: [$flop getName] clocked by [[[$peer findITerm CLK] getNet] getName] as [$peer getName]"
}

# The new registers join the end of the chain of their clock whose last
# flop lies nearest them, in the order of a walk from that flop
set chains {}
set channel [open [file dirname $::env(ECO_START)]/reports/scan_chains.rpt]
foreach line [split [string trim [read $channel]] \n] {
    regexp {^(\S+)\s+chain\s+(\d+)\s+(\d+)\s+flops} $line -> clock chain length
    lappend chains [list $clock $chain $length]
}
close $channel

set sum_x 0.0
set sum_y 0.0
foreach flop $new_flops {
    lassign [center $flop] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set flops_x [expr {$sum_x / [llength $new_flops]}]
set flops_y [expr {$sum_y / [llength $new_flops]}]

set clock [get_full_name [lindex [get_property [get_pins [[lindex $unit_flops 0] getName]/CLK] clocks] 0]]
set best ""
set distance 1e30
foreach entry $chains {
    lassign $entry chain_clock chain
    if {$chain_clock ne $clock} {
        continue
    }
    set gate [$block findInst scan_out_gate_$chain]
    lassign [driver_of [[$gate findITerm A] getNet] 3] kind name
    set last [$block findInst $name]
    lassign [center $last] x y
    set d [expr {abs($x - $flops_x) + abs($y - $flops_y)}]
    if {$d < $distance} {
        set distance $d
        set best $chain
        set best_last $last
    }
}

set order {}
set remaining $new_flops
set previous $best_last
while {[llength $remaining]} {
    set next [nearest $previous $remaining]
    lappend order $next
    set remaining [lsearch -all -inline -not -exact $remaining $next]
    set previous $next
}

set gate_input [[$block findInst scan_out_gate_$best] findITerm A]
set tail [$gate_input getNet]
foreach flop $order {
    attach [$flop findITerm SI] $tail
    set tail [[$flop findITerm QN] getNet]
}
attach $gate_input $tail
puts "eco edit: chain $best takes [llength $order] flops after [$best_last getName]"

set report {}
foreach entry $chains {
    lassign $entry chain_clock chain length
    if {$chain == $best} {
        incr length [llength $order]
    }
    lappend report [format "%-10s chain %2d  %5d flops" $chain_clock $chain $length]
}
set channel [open $::flow(reports)/scan_chains.rpt w]
puts $channel [join $report \n]
close $channel

# The clock, scan enable and scan input pins need access too
set moved [place_for_access $block $new_flops]
puts "eco edit: [llength $moved] of [llength $new_flops] new registers moved for pin access of their clock and scan pins"

# ==============================================================================
# Repair on placement estimates
# ==============================================================================

# The cones come as synthesis left them, far from timed, so they are
# repaired before routing at the margins of the tree stage, which timed on
# the same forecast. Only the ECO's cells and nets, and the released nets
# whose pins the edit changed, are open to the repair. A released net that
# gained loads is first offered a resize of its driver, which costs less
# area than a buffer, and is buffered only where that is not enough.
estimate_parasitics -placement
report_parasitic_stage 6_eco1_copied

set boundary [boundary_nets $block $before_nets $prefix]
puts "eco edit: [llength $boundary] released nets with changed pins"

foreach pass {resize buffer} {
    set pass_cells [cell_states $block]
    hold_released $block $before_cells $before_nets $boundary $pass
    unset_case_analysis [get_ports {scan_en scan_mode}]
    repair_design
    read_constraints
    repair_timing -setup -setup_margin $::eco(setup_margin)
    set pass_changes [cell_changes $block $pass_cells]
    puts "eco edit: $pass pass [llength [lsearch -all -index 0 $pass_changes added]] cells added,\
        [llength [lsearch -all -index 0 $pass_changes resized]] resized"
}
clear_holds $block

lock_cells $block $before_cells
detailed_placement
unlock_cells $block

# Cells that the repair added or resized move in the same way
set changed_cells {}
foreach entry [cell_changes $block $before_cells] {
    lassign $entry kind name
    if {$kind in {added resized}} {
        lappend changed_cells [$block findInst $name]
    }
}
set moved [place_for_access $block $changed_cells]
puts "eco edit: [llength $moved] of [llength $changed_cells] new or resized cells moved for pin access"
check_placement -verbose
prefix_new $block $before_cells $before_nets $prefix $new_flop_names

# ------------------------------------------------------------------------------
# Changes
# ------------------------------------------------------------------------------

set changes [cell_changes $block $before_cells]
write_changes $changes $::flow(reports)/eco1_edit_cells.tsv
foreach kind {added removed resized moved} {
    puts "eco edit: [llength [lsearch -all -index 0 $changes $kind]] cells $kind"
}
if {[llength [lsearch -all -index 0 $changes moved]]} {
    error "eco edit: released cells moved"
}
set touched [unroute_touched $block $before_nets]
write_names $touched $::flow(reports)/eco1_edit_nets.txt
puts "eco edit: [llength $touched] nets touched"

save_stage 6_eco1_edit

# ==============================================================================
# Timing on placement estimates
# ==============================================================================

estimate_parasitics -placement
report_parasitic_stage 6_eco1_edit

# Paths into the changed registers alone
set ends [get_pins [lmap entry $registers { string cat [lindex $entry 0] /D }]]
report_checks -path_delay max -to $ends -group_path_count 5 -format full_clock_expanded > $::flow(reports)/6_eco1_edit_cones.rpt
report_checks -path_delay min -to $ends -group_path_count 5 >> $::flow(reports)/6_eco1_edit_cones.rpt
