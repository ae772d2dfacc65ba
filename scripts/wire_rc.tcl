# ==============================================================================
# wire_rc.tcl
# Estimated and extracted parasitics of a routed layout
# ==============================================================================

# Environment: FLOW_TECH, RC_LAYOUT (routed database), RC_OUT (folder),
# RC_MODE (fit, check, split or retime), and for a check or a split
# RC_VALUES, RC_PATHS and optionally RC_ESTIMATE (placement or
# global_routing). FLOW_ESTIMATE, where set, names the hook that turns the
# estimates into forecasts from the rules file FLOW_ESTIMATE_RULES.
source $::env(FLOW_TECH)
set out $::env(RC_OUT)
set mode $::env(RC_MODE)
file mkdir $out

read_lef $::tech(lef_tech)
foreach lef [concat $::tech(lef_cells) $::tech(lef_macros)] {
    read_lef $lef
}
foreach lib [concat $::tech(lib_slow) $::tech(lib_macros)] {
    read_liberty $lib
}
read_db $::env(RC_LAYOUT)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $::tech(rc)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layers {M1 M2 M3 M4 M5 M6 M7}
set vias {V1 V2 V3 V4 V5 V6 V7}

# ------------------------------------------------------------------------------
# Retime: the worst paths on a changed estimate
# ------------------------------------------------------------------------------

# Times the paths of a split run again on its estimate read back from SPEF
# and on the copies that wire_rc.py scale wrote.
if {$mode eq "retime"} {
    set worst {}
    foreach line [split [string trim [read [set channel [open $out/paths.txt]]]] "\n"] {
        lappend worst [lrange [split $line] 0 1]
    }
    close $channel
    array set arrival {}
    set spefs {estimated estimated_clock estimated_median}
    foreach spef $spefs {
        read_spef $out/$spef.spef
        foreach item $worst {
            lassign $item start end
            set again [find_timing_paths -path_delay max -from [get_pins $start] -to [get_pins $end]]
            set arrival($spef,$start,$end) [expr {[llength $again] ? [format %.2f [get_property [lindex $again 0] arrival]] : "none"}]
        }
    }
    set channel [open $out/retimed.txt w]
    foreach item $worst {
        lassign $item start end
        set line "$start $end"
        foreach spef $spefs {
            append line " $arrival($spef,$start,$end)"
        }
        puts $channel $line
    }
    close $channel
    puts "wire rc: [llength $worst] paths timed on the scaled clock"
    exit 0
}

# ------------------------------------------------------------------------------
# Nets
# ------------------------------------------------------------------------------

# Pin capacitance in fF, as the timer sees it
set corner [sta::cmd_corner]
foreach net [get_nets *] {
    set pin_cap([get_full_name $net]) [expr {[$net pin_capacitance $corner max] * 1e15}]
}

set channel [open $out/nets.txt w]
set routed 0
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ni {SIGNAL CLOCK}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set name [$net getName]
    if {![info exists pin_cap($name)]} {
        error "wire rc: the timer has no net $name"
    }
    puts $channel [format "%s %s %.3f %.4f" $name $type [expr {[$wire getLength] / double($dbu)}] $pin_cap($name)]
    incr routed
}
close $channel
if {$routed == 0} {
    error "wire rc: $::env(RC_LAYOUT) holds no routed net"
}

# Routed length in um of every net on each layer, from the centre lines of
# its wire segments
set channel [open $out/layers.txt w]
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
        continue
    }
    array unset length
    foreach layer $layers {
        set length($layer) 0
    }
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set layer [[$shape getTechLayer] getName]
        if {![info exists length($layer)]} {
            continue
        }
        set dx [expr {[$shape xMax] - [$shape xMin]}]
        set dy [expr {[$shape yMax] - [$shape yMin]}]
        incr length($layer) [expr {max($dx, $dy) - min($dx, $dy)}]
    }
    set line [$net getName]
    foreach layer $layers {
        append line [format " %.3f" [expr {$length($layer) / double($dbu)}]]
    }
    puts $channel $line
}
close $channel
puts "wire rc: $routed routed nets"

# ------------------------------------------------------------------------------
# Fit: estimates with a unit value on one layer at a time
# ------------------------------------------------------------------------------

# Estimates are linear in the layer values, so a run with 1 fF/um and
# 1 kohm/um on one layer and nothing elsewhere gives each net's estimated
# length on that layer. A run with the vias alone gives their share.
proc layer_values {selected} {
    foreach layer $::layers {
        set value [expr {$layer eq $selected ? 1.0 : 0.0}]
        set_layer_rc -layer $layer -resistance $value -capacitance $value
    }
}

proc unit_estimates {out} {
    foreach via $::vias {
        set_layer_rc -via $via -resistance 0.0
    }
    foreach layer $::layers {
        layer_values $layer
        estimate_parasitics -global_routing -spef_file $out/layer_$layer.spef
    }

    source $::tech(rc)
    layer_values none
    estimate_parasitics -global_routing -spef_file $out/vias.spef
}

if {$mode eq "fit"} {
    extract_parasitics -ext_model_file $::tech(rcx_rules)
    write_spef $out/extracted.spef

    unit_estimates $out

    set_wire_rc -signal -resistance 1.0 -capacitance 1.0
    set_wire_rc -clock -resistance 1.0 -capacitance 1.0
    estimate_parasitics -placement -spef_file $out/placement.spef

    # Forecasts from the rules with each layer's capacitance doubled in turn,
    # which give each net's share on that layer. They come last, because
    # layer values would end a forecast.
    if {[info exists ::env(FLOW_ESTIMATE)]} {
        foreach rules [lsort [glob $out/rules_*.rules]] {
            set ::env(FLOW_ESTIMATE_RULES) $rules
            source $::env(FLOW_ESTIMATE)
            estimate_parasitics -global_routing \
                -spef_file $out/forecast_[string range [file rootname [file tail $rules]] 6 end].spef
        }
    }
    puts "wire rc: unit estimates written"
    exit 0
}

# ------------------------------------------------------------------------------
# Split: unit estimates and geometry for the analysis
# ------------------------------------------------------------------------------

if {$mode eq "split"} {
    unit_estimates $out

    # Die, fence regions and macros
    set channel [open $out/boxes.txt w]
    set die [$block getDieArea]
    puts $channel "die die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            puts $channel "region [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            puts $channel "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
    close $channel

    # Rule, pins and vias of every net, and its wire shapes by net index
    set info [open $out/netinfo.txt w]
    set shapes [open $out/shapes.txt w]
    set index 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
            continue
        }
        set rule [$net getNonDefaultRule]
        set rule_name [expr {$rule eq "NULL" ? "none" : [$rule getName]}]
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        array unset cuts
        foreach via $vias {
            set cuts($via) 0
        }
        $iterator begin [$net getWire]
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set bottom [lsearch $layers [[$via getBottomLayer] getName]]
                if {$bottom >= 0} {
                    incr cuts([lindex $vias $bottom])
                }
                continue
            }
            set layer [lsearch $layers [[$shape getTechLayer] getName]]
            if {$layer >= 0} {
                puts $shapes "$index $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
            }
        }
        set line "[$net getName] $rule_name $pins"
        foreach via $vias {
            append line " $cuts($via)"
        }
        puts $info $line
        incr index
    }
    close $info
    close $shapes

    # Widths and spacings of the rules, in um
    set channel [open $out/rules.txt w]
    foreach rule [concat [[ord::get_db_tech] getNonDefaultRules] [$block getNonDefaultRules]] {
        foreach layer_rule [$rule getLayerRules] {
            puts $channel [format "%s %s %.3f %.3f" [$rule getName] [[$layer_rule getLayer] getName] \
                [expr {[$layer_rule getWidth] / double($dbu)}] [expr {[$layer_rule getSpacing] / double($dbu)}]]
        }
    }
    close $channel
    puts "wire rc: geometry written"
}

# ------------------------------------------------------------------------------
# Check: estimate and extraction of the worst paths
# ------------------------------------------------------------------------------

if {$mode ni {check split}} {
    error "wire rc: unknown mode $mode"
}

# Placement estimates serve to measure the earlier stages
set estimate global_routing
if {[info exists ::env(RC_ESTIMATE)]} {
    set estimate $::env(RC_ESTIMATE)
}
source $::env(RC_VALUES)
if {[info exists ::env(FLOW_ESTIMATE)]} {
    source $::env(FLOW_ESTIMATE)
}
estimate_parasitics -$estimate -spef_file $out/estimated.spef

set paths [find_timing_paths -path_delay max -group_path_count $::env(RC_PATHS) \
    -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
set worst {}
foreach path [lrange $paths 0 [expr {$::env(RC_PATHS) - 1}]] {
    lappend worst [list [get_property $path startpoint] [get_property $path endpoint] \
        [get_property $path arrival] [get_property $path slack]]
}

extract_parasitics -ext_model_file $::tech(rcx_rules)
write_spef $out/extracted.spef
read_spef $out/extracted.spef

set channel [open $out/paths.txt w]
foreach item $worst {
    lassign $item start end arrival slack
    set names [list [get_full_name $start] [get_full_name $end]]
    set again [find_timing_paths -path_delay max -from $start -to $end]
    if {![llength $again]} {
        puts $channel [format "%s %s %.2f %.2f none none" {*}$names $arrival $slack]
        continue
    }
    set path [lindex $again 0]
    puts $channel [format "%s %s %.2f %.2f %.2f %.2f" {*}$names $arrival $slack \
        [get_property $path arrival] [get_property $path slack]]
}
close $channel
puts "wire rc: [llength $worst] paths timed twice"

# ------------------------------------------------------------------------------
# Split: clock nets with and without their rule
# ------------------------------------------------------------------------------

if {$mode eq "split"} {
    source $::env(RC_VALUES)
    estimate_parasitics -$estimate -spef_file $out/estimated_rule.spef
    set cleared 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr cleared
        }
    }
    estimate_parasitics -$estimate -spef_file $out/estimated_no_rule.spef
    puts "wire rc: $cleared nets estimated again without their rule"
}
