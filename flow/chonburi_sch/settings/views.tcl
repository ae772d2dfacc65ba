# ==============================================================================
# views.tcl
# Hand-off view settings
# ==============================================================================

# Liberty of each corner, by the name that the views carry
set ::settings(view_corners)     {slow lib_slow typical lib_typical fast lib_fast}
