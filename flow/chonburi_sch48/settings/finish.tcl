# ==============================================================================
# finish.tcl
# Fill settings
# ==============================================================================

# Decap cells carry M1 obstructions that can break spacing to routed pin
# access, so the rows are filled with plain fillers. Each Vt has its own,
# so that a gap takes the implant of its neighbours.
set ::settings(fill_cells)       {
    FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
