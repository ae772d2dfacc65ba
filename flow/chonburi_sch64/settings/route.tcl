# ==============================================================================
# route.tcl
# Global and detailed routing settings
# ==============================================================================

# Capacity kept back on each layer in global routing. Over the SRAMs M6 is
# the only horizontal layer, and the east-west traffic that crosses the
# fourth SRAM column overflowed it at the stock 0.25, so M6 keeps nothing
# back. M2 and M4 carry pin access and keep more.
set ::settings(layer_adjustment) {
    M2 0.20
    M3 0.25
    M4 0.15
    M5 0.25
    M6 0.00
    M7 0.25
}

# Repair margins after global routing, in percent of the limits and in ps
set ::settings(slew_margin)      15
set ::settings(cap_margin)       10

# The setup repair after global routing also resizes the cells of paths
# that met, for area and leakage, until their slack comes down to its
# margin. At 5 ps it moved the OA332 chain of an aggregate's summary
# update from LVT to RVT and took the worst slack from 26.1 to 9.2 ps,
# below the floor that the clock tree stage's figure sets (margins.tcl).
# The margin keeps that floor in hand: the tree stage's +30.7 ps less its
# 10 ps margin, plus this stage's own 5 ps, is 25.7 ps.
set ::settings(setup_margin)     26
set ::settings(hold_margin)      10
set ::settings(shift_sdc)        constraints/shift.sdc
