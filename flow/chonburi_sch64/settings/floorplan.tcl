# ==============================================================================
# floorplan.tcl
# Floorplan settings
# ==============================================================================

# Outline from the synthesized cells and macros. The repaired netlist of
# release 2.1 has 0.6% more cell area than that of 2.0, and this
# utilization gives it 2.0's outline, so that 2.0's pins, power grid and
# bumps carry over.
set ::settings(utilization)      0.5015
set ::settings(aspect)           2.5
set ::settings(core_margin)      2.16

# West half, in um from the core's west edge. Each pair of 256x128 macros
# faces inward over a channel for the curve update logic, and the two
# channels share what the gaps leave of the half. The first macro stands
# on the west edge, and the gap between the pairs holds the intake, so it
# must keep rows of 14 um beside the keep-outs.
set ::settings(west_gap)         0.0
set ::settings(pair_gap)         20.0
set ::settings(channel_least)    14.0

# East half, in um. The east margin leaves room for the second bus stage
# and keeps the bus pins clear of the stacked macros.
set ::settings(east_gap)         6.0
set ::settings(east_margin)      20.0

# Bus pins interleave four on M4 with three on M6, at two tracks each
set ::settings(bus_layers)       {M4 M4 M4 M4 M6 M6 M6}
set ::settings(bus_pitch,M4)     0.096
set ::settings(bus_pitch,M6)     0.128

# Pins on the west and east edges go on M4, on the north and south on M5
set ::settings(pin_layer_hor)    M4
set ::settings(pin_layer_ver)    M5

# Share of the north edge, from its middle, that holds its pins
set ::settings(north_share)      0.4
