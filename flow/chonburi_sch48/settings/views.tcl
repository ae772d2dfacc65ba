# ==============================================================================
# views.tcl
# Hand-off view settings
# ==============================================================================

# Liberty of each corner, by the name that the views carry
set ::settings(view_corners)     {slow lib_slow typical lib_typical fast lib_fast}

# Layers that the abstract covers whole, less the pins. M9 holds only the
# supply straps, which are pins, so it takes no cover.
set ::settings(view_cover)       {M1 M2 M3 M4 M5 M6 M7 M8}
