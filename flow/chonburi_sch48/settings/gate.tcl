# ==============================================================================
# gate.tcl
# Placement gate settings
# ==============================================================================

# Macro corners, in um from the die origin, as the floorplan snaps them
set ::settings(macro_grid_x)     0.108
set ::settings(macro_grid_y)     2.16

# Supply nets and the pin types that belong on each
set ::settings(supplies)         {POWER VDD GROUND VSS}
