# ==============================================================================
# eco.tcl
# Last repairs on the routed design at 48 aggregates
# ==============================================================================

# The released stage, with the repair margins of this block
source [file dirname [info script]]/../chonburi_sch/eco.tcl
