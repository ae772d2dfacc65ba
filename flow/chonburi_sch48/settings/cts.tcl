# ==============================================================================
# cts.tcl
# Clock tree and repair settings
# ==============================================================================

# Clock trees, in ps. The slew aim at the slow corner leaves room under
# the typical limit of 60 ps at the register pins.
set ::settings(clock_root)       BUFx24_ASAP7_75t_L
set ::settings(clock_max_skew)   30
set ::settings(clock_max_slew)   55
set ::settings(clock_cluster)    24

# Output buffer, off SLVT as at placement
set ::settings(port_buffer)      BUFx4_ASAP7_75t_L

# Repair margins, in ps
set ::settings(setup_margin)     10
set ::settings(hold_margin)      15

# Second mode for hold repair
set ::settings(shift_sdc)        constraints/shift.sdc
