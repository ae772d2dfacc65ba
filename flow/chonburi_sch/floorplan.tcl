# ==============================================================================
# floorplan.tcl
# Outline, macros, pins and scan flop swap
# ==============================================================================

source [file dirname [info script]]/../lib/common.tcl

read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $::flow(top)
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ==============================================================================
# Outline
# ==============================================================================

# Cells and macros of the synthesized netlist, measured
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set row_height 0.270
set site_width 0.054
set core_area [expr {($cell_area + $macro_area) / $::settings(utilization)}]
set core_height [expr {ceil(sqrt($core_area / $::settings(aspect)) / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set margin $::settings(core_margin)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site $::tech(site) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::tech(tracks)
set_routing_layers -signal $::settings(signal_layers) -clock $::settings(clock_layers)

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

# ==============================================================================
# Macros
# ==============================================================================

# Macro corners go on a 0.108 um grid across (sites and M1) and a 2.16 um
# grid upward (rows and the M4 pin tracks).
proc snap_x {x} {
    expr {round(ceil($x / 0.108 - 1e-6) * 0.108 * 1000) / 1000.0}
}
proc snap_y {y} {
    expr {round(ceil($y / 2.16 - 1e-6) * 2.16 * 1000) / 1000.0}
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [regsub {[./]u_ram$} [$inst getName] ""] $inst
    }
}

proc place_sram {macros wrapper x y orientation} {
    if {![dict exists $macros $wrapper]} {
        error "floorplan: no macro under $wrapper"
    }
    set inst [dict get $macros $wrapper]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    return $inst
}

set ram_width [expr {[[[dict get $macros u_leaf_rt_curve] getMaster] getWidth] / double($dbu)}]
set ram7_width [expr {[[[dict get $macros u_et_dl] getMaster] getWidth] / double($dbu)}]
set ram7_height [expr {[[[dict get $macros u_et_dl] getMaster] getHeight] / double($dbu)}]

# West half: two facing pairs, the left macro of each mirrored so that
# both pin edges face the channel.
set channel [expr {($core_width / 2 - 4 * $ram_width - $::settings(west_gap) - $::settings(pair_gap)) / 2 - 0.5}]
if {$channel < $::settings(channel_least)} {
    error [format "floorplan: channels of %.1f um are too narrow for the curve update logic" $channel]
}
set x [snap_x [expr {$core_left + $::settings(west_gap)}]]
place_sram $macros u_leaf_rt_curve $x $core_bottom MY
set x [snap_x [expr {$x + $ram_width + $channel}]]
place_sram $macros u_leaf_rt_state $x $core_bottom R0
set event_left [expr {$x + $ram_width}]
set x [snap_x [expr {$event_left + $::settings(pair_gap)}]]
set event_right $x
place_sram $macros u_leaf_ls_curve $x $core_bottom MY
set x [snap_x [expr {$x + $ram_width + $channel}]]
place_sram $macros u_leaf_ls_state $x $core_bottom R0

# East half: u_et_dl faces east, u_leaf_vt and u_agg face west, and the
# selectors and decision pipeline lie between them.
set x [snap_x [expr {$core_left + $core_width / 2 + $::settings(east_gap)}]]
place_sram $macros u_et_dl $x $core_bottom MY
set decision_left [expr {$x + $ram7_width}]
set x [expr {[snap_x [expr {$core_right - $::settings(east_margin) - $ram7_width}]] - 0.108}]
set decision_right $x
place_sram $macros u_leaf_vt $x $core_bottom R0
set y [snap_y [expr {$core_bottom + $ram7_height + 2 * $::settings(macro_halo)}]]
place_sram $macros u_agg $x $y R0

# ==============================================================================
# Pins
# ==============================================================================

# Bus pins, from the top of each side downward, two tracks apart
set track_offset(M4) 0.012
set track_offset(M6) 0.016
set track_pitch(M4) 0.048
set track_pitch(M6) 0.064
foreach layer {M4 M6} {
    set top_track [expr {floor(($die_height - 1.0 - $track_offset($layer)) / $track_pitch($layer))}]
    set next_y($layer) [expr {$track_offset($layer) + $top_track * $track_pitch($layer)}]
}
set width [llength [get_ports {fab_in_data[*]}]]
set bus_layers $::settings(bus_layers)
for {set bit 0} {$bit < $width} {incr bit} {
    set layer [lindex $bus_layers [expr {$bit % [llength $bus_layers]}]]
    set y $next_y($layer)
    place_pin -pin_name "fab_in_data\[$bit\]" -layer $layer -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name "fab_out_data\[$bit\]" -layer $layer -location [list $die_width $y] -force_to_die_boundary
    set next_y($layer) [expr {$y - $::settings(bus_pitch,$layer)}]
}
set bus_bottom [expr {min($next_y(M4), $next_y(M6))}]
puts [format "floorplan: bus pins from %.2f um up" $bus_bottom]

# Events under the intake, decisions under the decision pipeline
set event_pins [get_ports {evt_valid evt_ready evt_data[*]}]
set decision_pins [get_ports {dec_valid dec_ready dec_data[*]}]
set_io_pin_constraint -pin_names $event_pins -region [format "bottom:%.3f-%.3f" $event_left $event_right]
set_io_pin_constraint -pin_names $decision_pins -region [format "bottom:%.3f-%.3f" $decision_left $decision_right]

# APB, clocks, resets and scan across the middle of the north edge
set north_pins [get_ports {apb_* clk_* rst_* scan_*}]
set_io_pin_constraint -pin_names $north_pins \
    -region [format "top:%.3f-%.3f" [expr {(1 - $::settings(north_share)) / 2 * $die_width}] [expr {(1 + $::settings(north_share)) / 2 * $die_width}]]

place_pins -hor_layers $::settings(pin_layer_hor) -ver_layers $::settings(pin_layer_ver) \
    -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# ==============================================================================
# Scan flops
# ==============================================================================

source [file dirname [info script]]/../lib/scan_swap.tcl

save_stage 2_floorplan
