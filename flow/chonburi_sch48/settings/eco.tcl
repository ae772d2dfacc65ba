# ==============================================================================
# eco.tcl
# Repair margins on extracted parasitics
# ==============================================================================

# In ps, below those of the earlier stages, so that only true misses move
set ::settings(setup_margin)     0
set ::settings(hold_margin)      5
set ::settings(shift_sdc)        constraints/shift.sdc
