# ==============================================================================
# corners.tcl
# Slow and fast corners for the stages after placement
# ==============================================================================

# ------------------------------------------------------------------------------
# Loading
# ------------------------------------------------------------------------------

# The macros have a typical view only, which serves both corners.
proc read_corner_libraries {} {
    define_corners slow fast
    read_lef $::tech(lef_tech)
    foreach lef [concat $::tech(lef_cells) $::tech(lef_macros)] {
        read_lef $lef
    }
    foreach lib [concat $::tech(lib_slow) $::tech(lib_macros)] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $::tech(lib_fast) $::tech(lib_macros)] {
        read_liberty -corner fast $lib
    }
}

proc load_corner_stage {name} {
    read_corner_libraries
    read_db $::flow(dir)/$name.odb
    read_constraints
    set_routing_layers -signal $::settings(signal_layers) -clock $::settings(clock_layers)
}

# ------------------------------------------------------------------------------
# Clock reports
# ------------------------------------------------------------------------------

# Registers that launch or capture a port's path
proc port_registers {ports} {
    set registers {}
    foreach inst [all_registers -cells] {
        dict set registers [get_full_name $inst] 1
    }
    set found {}
    set cells [concat [get_fanout -from $ports -endpoints_only -only_cells] [get_fanin -to $ports -startpoints_only -only_cells]]
    foreach inst $cells {
        set name [get_full_name $inst]
        if {[dict exists $registers $name]} {
            dict set found $name 1
        }
    }
    return $found
}

# Mean register arrival of each clock at each corner, and the largest gap
# between it and a register on a port path
proc report_port_clocks {report} {
    set channel [open $report w]
    foreach {clock ports} $::settings(port_clocks) {
        set registers [port_registers [get_ports $ports]]
        dict for {corner pins} [::clock_arrival::sinks $clock] {
            set mean [::clock_arrival::mean $pins]
            set gap 0.0
            set count 0
            dict for {pin time} $pins {
                if {[dict exists $registers [get_full_name [$pin instance]]]} {
                    set gap [expr {max($gap, abs($time - $mean))}]
                    incr count
                }
            }
            puts $channel [format "%-12s %-6s registers %6d  mean %7.1f ps  port registers %4d  largest gap %5.1f ps" \
                $clock $corner [dict size $pins] $mean $count $gap]
        }
    }
    close $channel
}

# ------------------------------------------------------------------------------
# Stage reports
# ------------------------------------------------------------------------------

# Worst hold slack of the paths captured by one clock, over both corners
proc clock_hold {clock} {
    set paths [find_timing_paths -path_delay min -to [get_clocks $clock] -group_path_count 1]
    if {![llength $paths]} {
        return "no paths"
    }
    return [format "hold %.1f ps" [get_property [lindex $paths 0] slack]]
}

# Setup, hold and limits with the parasitics that stand
proc report_parasitic_stage {name} {
    set report $::flow(reports)/$name.rpt
    set channel [open $report w]
    foreach clock $::settings(clocks) {
        puts $channel [format "%-12s %s  %s" $clock [clock_summary $clock] [clock_hold $clock]]
    }
    close $channel
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
    report_checks -path_delay min -group_path_count 5 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    report_clock_skew >> $report
    report_design_area >> $report
}
