# ==============================================================================
# floorplan.tcl
# Outline, macros, pins and scan flop swap of the derivative
# ==============================================================================

# The released floorplan finds the macros, pins and scan flops by query and
# derives every position from the outline that the synthesized netlist
# gives, so the derivative runs it unchanged with its own settings.
source [file dirname [info script]]/../chonburi_sch/floorplan.tcl
