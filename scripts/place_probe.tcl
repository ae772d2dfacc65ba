# ==============================================================================
# place_probe.tcl
# The place stage step by step, with each cell's group and place after
# every step
# ==============================================================================

# The steps of flow/lib/place.tcl from the power grid's database, with the
# region script that PROBE_REGIONS names (the block's own by default). A
# table of every cell follows each step, and one of every net's driver and
# loads follows setup repair. Nothing is saved to the flow folder.
source [file dirname [info script]]/../flow/lib/common.tcl
set out $::env(PROBE_OUT)
set ::flow(reports) $out
file mkdir $out

load_stage 3_pdn
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc group_name {inst} {
    set group [$inst getGroup]
    if {$group eq "NULL"} {
        return "-"
    }
    return [$group getName]
}

# Cell, master, group, x and y of the lower left corner in um, and the net
# on its output
proc snapshot {step} {
    global block dbu out
    set channel [open $out/cells_$step.tsv w]
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        set driven "-"
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set driven [[$iterm getNet] getName]
            }
        }
        puts $channel [join [list [$inst getName] [[$inst getMaster] getName] [group_name $inst] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $driven] \t]
    }
    close $channel
    puts "probe: cells after $step"
}

# Net, its driver (a cell or port:NAME) and its loads
proc net_table {step} {
    global block out
    set channel [open $out/nets_$step.tsv w]
    foreach net [$block getNets] {
        set driver "-"
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getName]
            } elseif {[$iterm isInputSignal]} {
                lappend loads [[$iterm getInst] getName]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set driver "port:[$bterm getName]"
            } else {
                lappend loads "port:[$bterm getName]"
            }
        }
        puts $channel [join [list [$net getName] $driver [join $loads ,]] \t]
    }
    close $channel
}

buffer_ports -buffer_cell $::settings(port_buffer)
if {[info exists ::env(PROBE_REGIONS)] && $::env(PROBE_REGIONS) ne ""} {
    source $::env(PROBE_REGIONS)
} else {
    source $::flow(block)/regions.tcl
}
snapshot 1_regions
global_placement -density $::settings(place_density) -skip_io
source [file dirname [info script]]/../flow/lib/scan_stitch.tcl
global_connect
snapshot 2_scan
global_placement -incremental -timing_driven -density $::settings(place_density)
snapshot 3_timing_placement
estimate_parasitics -placement
repair_design -case_ports -slew_margin $::settings(slew_margin) -cap_margin $::settings(cap_margin)
snapshot 4_repair_design
repair_timing -setup -repair_tns 100
snapshot 5_repair_timing
net_table 5_repair_timing
join_groups $block
snapshot 6_join
detailed_placement
snapshot 7_legalized
estimate_parasitics -placement
foreach clock $::settings(clocks) {
    puts [format "probe: %-12s %s" $clock [clock_summary $clock]]
}
