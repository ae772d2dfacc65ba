# ==============================================================================
# decide_index_free_bad.sed
# The engine's command index taken from the spare port on a class read
# ==============================================================================

# A class read does use the index, so the proof must refuse this copy
s/^    \.cmd_index           (cmd_index),$/    .cmd_index           (cmd_op == CMD_LEAF_READ ? free_index : cmd_index),/
