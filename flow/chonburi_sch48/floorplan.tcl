# ==============================================================================
# floorplan.tcl
# Outline, macros, pins and scan swap at 48 aggregates
# ==============================================================================

# The released floorplan finds the macros, pins and scan flops by query and
# derives every position from the outline that the synthesized netlist
# gives, so the 48-aggregate layout runs it unchanged with its own settings.
source [file dirname [info script]]/../chonburi_sch/floorplan.tcl
