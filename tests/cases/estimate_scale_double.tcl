# ==============================================================================
# estimate_scale_double.tcl
# Forecast factors that double every layer
# ==============================================================================

# Twice the capacitance on every layer, which the wire RC check must refuse


# Factor on the capacitance tables of each layer's extraction rules
set ::estimate_scale(M2)   2.0000
set ::estimate_scale(M3)   2.0000
set ::estimate_scale(M4)   2.0000
set ::estimate_scale(M5)   2.0000
set ::estimate_scale(M6)   2.0000
set ::estimate_scale(M7)   2.0000
