# ==============================================================================
# eco1_pointer_on_commands.sed
# Refresh pointer also moves on table commands
# ==============================================================================

s/assign refresh_taken = phase == 3'd3 && aux_issue_kind == OP_REFRESH;/assign refresh_taken = phase == 3'd3 \&\& aux_issue_kind != OP_SWEEP \&\& aux_issue_kind != OP_NONE;/
