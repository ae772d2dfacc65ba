# ==============================================================================
# wire_rc.tcl
# Estimated and extracted parasitics of a routed layout
# ==============================================================================

# Environment: FLOW_TECH, RC_LAYOUT (routed database), RC_OUT (folder),
# RC_MODE (fit or check), and for a check RC_VALUES, RC_PATHS and
# optionally RC_ESTIMATE (placement or global_routing).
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

if {$mode eq "fit"} {
    extract_parasitics -ext_model_file $::tech(rcx_rules)
    write_spef $out/extracted.spef

    foreach via $vias {
        set_layer_rc -via $via -resistance 0.0
    }
    foreach layer $layers {
        layer_values $layer
        estimate_parasitics -global_routing -spef_file $out/layer_$layer.spef
    }

    source $::tech(rc)
    layer_values none
    estimate_parasitics -global_routing -spef_file $out/vias.spef

    set_wire_rc -signal -resistance 1.0 -capacitance 1.0
    set_wire_rc -clock -resistance 1.0 -capacitance 1.0
    estimate_parasitics -placement -spef_file $out/placement.spef
    puts "wire rc: unit estimates written"
    exit 0
}

# ------------------------------------------------------------------------------
# Check: estimate and extraction of the worst paths
# ------------------------------------------------------------------------------

if {$mode ne "check"} {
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
