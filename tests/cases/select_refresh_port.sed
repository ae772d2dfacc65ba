# ==============================================================================
# select_refresh_port.sed
# The ECO's refresh strobe into the real-time search wrapper
# ==============================================================================

# Release 1.1 adds the port to the real-time search, and the wrapper's
# implicit connection needs a port of that name
s/^  input  logic \[31:0\] now_next,$/&\n  input  logic        refresh_taken,/
