# ==============================================================================
# eco1_pointer_every_slot.sed
# Refresh pointer moves in every AUX slot
# ==============================================================================

s/assign refresh_taken = phase == 3'd3 && aux_issue_kind == OP_REFRESH;/assign refresh_taken = phase == 3'd3;/
