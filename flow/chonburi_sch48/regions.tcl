# ==============================================================================
# regions.tcl
# Bus band regions and their members at 48 aggregates
# ==============================================================================

# The derivative's script, which fences both bus stages in their boxes at
# the ends of the band and takes strangers out of each group before
# legalization, reads the netlist alone and serves this size unchanged.
source [file join [file dirname $::flow(block)] chonburi_sch64 regions.tcl]
