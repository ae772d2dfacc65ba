# ==============================================================================
# mutant_time_decode_bad.sed
# TIME write decoded as an aggregate command
# ==============================================================================

s/^          cmd_op <= CMD_TIME_WRITE;$/          cmd_op <= request_wdata[8] ? CMD_AGG_WRITE : CMD_AGG_READ;/
