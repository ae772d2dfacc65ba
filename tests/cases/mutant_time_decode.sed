# ==============================================================================
# mutant_time_decode.sed
# TIME write loads the command index
# ==============================================================================

# The TIME match held at 0 in the index logic alone, which then takes the
# aggregate branch
/^          cmd_op <= CMD_TIME_WRITE;$/a\
          cmd_index <= {2'b0, request_wdata[5:0]};
