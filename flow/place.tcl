# ==============================================================================
# place.tcl
# Bus band, placement, scan stitching and repair
# ==============================================================================

source [file dirname [info script]]/lib/common.tcl

load_stage 3_pdn
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ==============================================================================
# Port buffers
# ==============================================================================

buffer_ports -buffer_cell $::settings(port_buffer)

# ==============================================================================
# Bus band
# ==============================================================================

set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]
set band_bottom [expr {$core_top - round($::settings(band_height) * $dbu)}]
set stage_width [expr {round($::settings(stage_width) * $dbu)}]

# Stage one samples fab_in_data, stage two drives fab_out_data
set stage(west) {}
set stage(east) {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match fab_in_data* $name]} {
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend stage(west) $inst
                set net [[$inst findITerm Y] getNet]
                foreach load [$net getITerms] {
                    if {[$load isInputSignal]} {
                        lappend stage(west) [$load getInst]
                    }
                }
            } elseif {[$iterm isInputSignal]} {
                lappend stage(west) $inst
            }
        }
    } elseif {[string match fab_out_data* $name]} {
        set net [$bterm getNet]
        while {$net ne "NULL"} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} {
                break
            }
            lappend stage(east) $driver
            if {[string match SDF* [[$driver getMaster] getName]]} {
                break
            }
            set net [[lindex [lmap term [$driver getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }] 0] getNet]
        }
    }
}

# Each stage, with its port buffers, is held in a box at its end of the band
foreach side {west east} {
    set region [odb::dbRegion_create $block bus_$side]
    $region setRegionType INCLUSIVE
    if {$side eq "west"} {
        odb::dbBox_create $region $core_left $band_bottom [expr {$core_left + $stage_width}] $core_top
    } else {
        odb::dbBox_create $region [expr {$core_right - $stage_width}] $band_bottom $core_right $core_top
    }
    set group [odb::dbGroup_create $region bus_$side]
    foreach inst [lsort -unique $stage($side)] {
        $group addInst $inst
    }
    puts "place: [llength [lsort -unique $stage($side)]] cells in the $side bus stage"
}

# The rest of the band is kept for bus repeaters and north pin buffers
create_blockage -soft -region [list \
    [expr {($core_left + $stage_width) / double($dbu)}] [expr {$band_bottom / double($dbu)}] \
    [expr {($core_right - $stage_width) / double($dbu)}] [expr {$core_top / double($dbu)}]]

# ==============================================================================
# Placement and scan
# ==============================================================================

# A first placement by wire length gives the places that the chains follow
global_placement -density $::settings(place_density) -skip_io
source [file dirname [info script]]/scan_stitch.tcl

global_placement -incremental -timing_driven -density $::settings(place_density)

# ==============================================================================
# Repair at the slow corner
# ==============================================================================

estimate_parasitics -placement

# The scan enable is held by case analysis in both modes, so its tree is
# built only on request.
repair_design -case_ports -slew_margin $::settings(slew_margin) -cap_margin $::settings(cap_margin)
repair_timing -setup -repair_tns 100

detailed_placement
check_placement -verbose

report_stage 4_place
save_stage 4_place
write_verilog -remove_cells [list $::tech(tap_cell)] $::flow(dir)/4_place.v
