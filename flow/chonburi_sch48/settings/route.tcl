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
set ::settings(setup_margin)     5
set ::settings(hold_margin)      10
set ::settings(shift_sdc)        constraints/shift.sdc
