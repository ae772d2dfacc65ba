# ==============================================================================
# clock.tcl
# Clock trees, port budgets and repair at 48 aggregates
# ==============================================================================

# The released stage finds the SRAM clock pins, leaf buffers and port
# drivers by query, with the tree and repair settings of this block.
source [file dirname [info script]]/../chonburi_sch/clock.tcl
