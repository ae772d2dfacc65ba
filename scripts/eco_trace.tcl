# ==============================================================================
# eco_trace.tcl
# Nets of named paths, estimated and extracted
# ==============================================================================

# Environment: FLOW_TECH, TRACE_LAYOUT (routed database), TRACE_SPEF (its
# extraction), TRACE_PATHS (lines of start and end pin), TRACE_OUT (table),
# RC_VALUES, and FLOW_ESTIMATE where the stages use it.
source $::env(FLOW_TECH)

read_lef $::tech(lef_tech)
foreach lef [concat $::tech(lef_cells) $::tech(lef_macros)] {
    read_lef $lef
}
foreach lib [concat $::tech(lib_slow) $::tech(lib_macros)] {
    read_liberty $lib
}
read_db $::env(TRACE_LAYOUT)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $::tech(rc)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layers {M1 M2 M3 M4 M5 M6 M7}
set corner [sta::cmd_corner]

set paths {}
set channel [open $::env(TRACE_PATHS)]
foreach line [split [string trim [read $channel]] \n] {
    if {[string match #* $line] || ![string length [string trim $line]]} {
        continue
    }
    if {[llength $line] != 2} {
        error "eco trace: unparsed line '$line'"
    }
    lappend paths $line
}
close $channel

proc pin_object {name} {
    set pins [get_pins -quiet $name]
    if {[llength $pins]} {
        return $pins
    }
    set ports [get_ports -quiet $name]
    if {![llength $ports]} {
        error "eco trace: no pin or port $name"
    }
    return $ports
}

# ------------------------------------------------------------------------------
# Stages of each path
# ------------------------------------------------------------------------------

# Each stage is the net from a driving pin and the arrival at the pin that
# it reaches. Returns lists of driver, load, net, arrival and net
# capacitance.
proc path_stages {start end} {
    set found [find_timing_paths -path_delay max -from [pin_object $start] -to [pin_object $end]]
    if {![llength $found]} {
        error "eco trace: no path from $start to $end"
    }
    set stages {}
    set previous ""
    foreach point [get_property [lindex $found 0] points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set net [get_nets -quiet -of_objects $pin]
        if {$previous ne "" && [llength $net] && [get_full_name $net] eq [lindex $previous 1]} {
            set cap [expr {[$net wire_capacitance $::corner max] * 1e15}]
            lappend stages [list [lindex $previous 0] [get_full_name $pin] [get_full_name $net] \
                [expr {$arrival - [lindex $previous 2]}] $arrival $cap]
        }
        set previous [list [get_full_name $pin] [expr {[llength $net] ? [get_full_name $net] : ""}] $arrival]
    }
    return $stages
}

proc trace_all {label} {
    set result {}
    foreach path $::paths {
        lassign $path start end
        dict set result $path [path_stages $start $end]
    }
    return $result
}

source $::env(RC_VALUES)
if {[info exists ::env(FLOW_ESTIMATE)]} {
    source $::env(FLOW_ESTIMATE)
}
estimate_parasitics -global_routing
set estimated [trace_all estimated]

read_spef $::env(TRACE_SPEF)
set extracted [trace_all extracted]

# ------------------------------------------------------------------------------
# Routed and guided length by layer
# ------------------------------------------------------------------------------

proc layer_lengths {net} {
    foreach layer $::layers {
        set routed($layer) 0
        set guided($layer) 0
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shape [odb::dbShape]
        set iterator [odb::dbWireShapeItr]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                continue
            }
            set layer [[$shape getTechLayer] getName]
            if {[info exists routed($layer)]} {
                set dx [expr {[$shape xMax] - [$shape xMin]}]
                set dy [expr {[$shape yMax] - [$shape yMin]}]
                incr routed($layer) [expr {max($dx, $dy) - min($dx, $dy)}]
            }
        }
    }
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        if {[info exists guided($layer)]} {
            set box [$guide getBox]
            incr guided($layer) [expr {max([$box dx], [$box dy])}]
        }
    }
    set line {}
    foreach layer $::layers {
        lappend line [format %.2f [expr {$routed($layer) / double($::dbu)}]]
    }
    foreach layer $::layers {
        lappend line [format %.2f [expr {$guided($layer) / double($::dbu)}]]
    }
    return $line
}

set channel [open $::env(TRACE_OUT) w]
puts $channel [join [concat start end driver load net delay_estimated delay_extracted arrival_estimated \
    arrival_extracted cap_estimated cap_extracted [lmap layer $layers { string cat routed_$layer }] \
    [lmap layer $layers { string cat guided_$layer }]] \t]
foreach path $paths {
    set stages_estimated [dict get $estimated $path]
    set stages_extracted [dict get $extracted $path]
    if {[llength $stages_estimated] != [llength $stages_extracted]} {
        error "eco trace: $path has [llength $stages_estimated] stages estimated, [llength $stages_extracted] extracted"
    }
    foreach stage $stages_estimated other $stages_extracted {
        lassign $stage driver load net delay arrival cap
        lassign $other - - - delay_x arrival_x cap_x
        set db_net [$block findNet $net]
        puts $channel [join [concat $path $driver $load $net [format "%.2f %.2f %.2f %.2f %.3f %.3f" \
            $delay $delay_x $arrival $arrival_x $cap $cap_x] [layer_lengths $db_net]] \t]
    }
}
close $channel
puts "eco trace: [llength $paths] paths traced"
