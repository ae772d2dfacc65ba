# ==============================================================================
# common.tcl
# Shared steps of the layout scripts
# ==============================================================================

set ::flow(dir)      $::env(FLOW_DIR)
set ::flow(top)      $::env(FLOW_BLOCK)
set ::flow(block)    [file join [file dirname [file dirname [info script]]] $::flow(top)]
if {[info exists ::env(FLOW_BLOCK_DIR)]} {
    set ::flow(block) $::env(FLOW_BLOCK_DIR)
}
set ::flow(sdc)      $::env(FLOW_SDC)
set ::flow(reports)  $::flow(dir)/reports
file mkdir $::flow(reports)

source $::env(FLOW_TECH)
source $::flow(block)/setup.tcl
source $::flow(block)/settings/$::env(FLOW_STAGE).tcl

set_thread_count $::env(FLOW_THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

proc read_libraries {} {
    read_lef $::tech(lef_tech)
    foreach lef [concat $::tech(lef_cells) $::tech(lef_macros)] {
        read_lef $lef
    }
    foreach lib [concat $::tech(lib_slow) $::tech(lib_macros)] {
        read_liberty $lib
    }
}

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# Wire values: the kit's, then the block's own where it has them, fitted
# to the extraction of its routed layout
proc read_constraints {} {
    read_sdc $::flow(sdc)
    source $::tech(rc)
    if {[file exists $::flow(block)/layer_rc.tcl]} {
        source $::flow(block)/layer_rc.tcl
    } else {
        set_wire_rc -clock -layer M5
    }
    if {[info exists ::env(FLOW_ESTIMATE)]} {
        source $::env(FLOW_ESTIMATE)
    }
}

proc load_stage {name} {
    read_libraries
    read_db $::flow(dir)/$name.odb
    read_constraints
    set_routing_layers -signal $::settings(signal_layers) -clock $::settings(clock_layers)
}

proc save_stage {name} {
    write_db $::flow(dir)/$name.odb.part
    file rename -force $::flow(dir)/$name.odb.part $::flow(dir)/$name.odb
    write_def $::flow(dir)/$name.def
}

# ------------------------------------------------------------------------------
# Netlist tracing
# ------------------------------------------------------------------------------

# What drives a net, traced back through buffers and inverters: a list of
# port and name, or of inst and name, or nothing.
proc driver_of {net depth} {
    if {$net eq "NULL" || $net eq ""} {
        return ""
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set inputs [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
        if {[llength $inputs] == 1 && $depth > 0 && ![string match "*DF*" [[$inst getMaster] getName]]} {
            return [driver_of [[lindex $inputs 0] getNet] [expr {$depth - 1}]]
        }
        return [list inst [$inst getName]]
    }
    return ""
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

proc report_stage {name} {
    set report $::flow(reports)/$name.rpt
    estimate_parasitics -placement
    set channel [open $report w]
    foreach clock $::settings(clocks) {
        puts $channel [format "%-12s %s" $clock [clock_summary $clock]]
    }
    close $channel
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
    report_checks -path_delay min -group_path_count 3 >> $report
    report_design_area >> $report
}

# Worst and total setup slack of the paths captured by one clock
proc clock_summary {clock} {
    set worst 1e9
    set total 0.0
    set count 0
    foreach path [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set slack [get_property $path slack]
        if {$slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr count
        }
    }
    if {$worst == 1e9} {
        return "no paths"
    }
    return [format "WNS %.1f ps  TNS %.1f ps  failing %d" $worst $total $count]
}
