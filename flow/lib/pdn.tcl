# ==============================================================================
# pdn.tcl
# Taps and the power grid
# ==============================================================================

source [file dirname [info script]]/common.tcl

load_stage 2_floorplan

# ==============================================================================
# Taps
# ==============================================================================

# Row pieces beside a macro that are too short for a tap are removed
tapcell -distance $::settings(tap_distance) \
    -tapcell_master $::tech(tap_cell) \
    -endcap_master $::tech(tap_cell) \
    -halo_width_x $::settings(macro_halo) \
    -halo_width_y $::settings(macro_halo) \
    -row_min_width $::settings(row_min_width)

# ==============================================================================
# Supplies
# ==============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Core grid
# ==============================================================================

# Rails on M1 and M2 reach M7 straps through stacked vias, and the M7
# straps feed the M8 and M9 mesh. The M7 straps are needed because every M8
# strap covers rails of both nets, which can then stack no further. The
# M9 straps become the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $::settings(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $::settings(rail_width) -followpins
add_pdn_stripe -grid core -layer M7 -width $::settings(strap_width) \
    -pitch $::settings(strap_pitch) -offset [expr {$::settings(strap_pitch) / 4}]
add_pdn_stripe -grid core -layer M8 -width $::settings(mesh_width) \
    -pitch $::settings(mesh_pitch) -offset [expr {$::settings(mesh_pitch) / 4}]
add_pdn_stripe -grid core -layer M9 -width $::settings(mesh_width) \
    -pitch $::settings(mesh_pitch) -offset [expr {$::settings(mesh_pitch) / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch $::settings(cut_pitch,M7)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::settings(cut_pitch,M9)

# ==============================================================================
# SRAM grids
# ==============================================================================

# The SRAM supply pins are M4 stripes across each macro, reached from the
# M7 straps that cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} \
    -halo [list $::settings(macro_halo) $::settings(macro_halo)]
add_pdn_connect -grid sram -layers {M4 M7} -cut_pitch $::settings(cut_pitch,M7)

pdngen

save_stage 3_pdn
