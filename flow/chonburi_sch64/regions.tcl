# ==============================================================================
# regions.tcl
# Bus band regions and their members of the derivative
# ==============================================================================

# The released regions are drawn from the core area and the settings, and
# their members are found from the bus ports, so the derivative reads them
# unchanged.
source [file join [file dirname $::flow(block)] chonburi_sch regions.tcl]
