# ==============================================================================
# common.tcl
# Settings that every layout stage reads
# ==============================================================================

# Signals stay on M1 to M7, and M8 and M9 carry power alone
set ::settings(signal_layers)    M2-M7
set ::settings(clock_layers)     M4-M7

# Keep-out around each macro, in um
set ::settings(macro_halo)       2.16
