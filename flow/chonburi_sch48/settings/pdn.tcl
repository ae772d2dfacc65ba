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

# Wider via cut pitches keep the V6 and V8 arrays within spacing rules.
# In a stack from the rails to M7 the M5 piece spans its cuts, (n - 1) x
# pitch + 24 nm across, and the kit forbids an M5 width that is an even
# multiple of 24 nm (M5.W.3). At 78 nm a stack of five cuts, where a rail
# ends under a strap, is 336 nm wide; at 80 nm no cut count gives such a
# width, and the V6 cuts stay 48 nm apart (45 nm needed).
set ::settings(cut_pitch,M7)     0.080
set ::settings(cut_pitch,M9)     0.114
