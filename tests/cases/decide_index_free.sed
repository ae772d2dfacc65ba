# ==============================================================================
# decide_index_free.sed
# The engine's command index taken from the spare port after a TIME write
# ==============================================================================

# While the last command is a TIME write, the engine reads any value of the
# index that the port gives
s/^    \.cmd_index           (cmd_index),$/    .cmd_index           (cmd_op == CMD_TIME_WRITE ? free_index : cmd_index),/
