# ==============================================================================
# decide_refresh_port.sed
# The ECO's refresh strobe out of the engine wrapper
# ==============================================================================

# Release 1.1 adds the port to the engine, and the wrapper's implicit
# connection needs a net of that name
s/^  input  logic \[5:0\]   refresh_agg,$/&\n  output logic         refresh_taken,/
