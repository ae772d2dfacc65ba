# ==============================================================================
# pdn.tcl
# Tap and power grid settings
# ==============================================================================

# Taps
set ::settings(tap_distance)     25.0
set ::settings(row_min_width)    14.0

# Grid, in um
set ::settings(rail_width)       0.018
set ::settings(strap_width)      0.544
set ::settings(strap_pitch)      5.0
set ::settings(mesh_width)       1.6
set ::settings(mesh_pitch)       20.0

# Wider via cut pitches keep the V6 and V8 arrays within spacing rules
set ::settings(cut_pitch,M7)     0.078
set ::settings(cut_pitch,M9)     0.114
