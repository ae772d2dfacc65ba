# ==============================================================================
# margins.tcl
# Setup slack that each stage may lose by sign-off, for the derivative
# ==============================================================================

# In ps. The final extracted setup slack may fall below a stage's worst
# slack by at most that stage's margin. Derived on the derivative's first
# layout (run 25) and again on its layout with the bus stages fenced
# (run 26), each time confirming the values of 1.0.

# Ideal clocks, which the tree may skew by its bound of 30 ps. The
# placement forecast of the 200 worst paths was never more hopeful than
# extraction (up to 44.5 ps more pessimistic in run 25, 51.0 ps in run 26).
set ::margins(4_place)       30

# From this stage to the router's extraction the worst slack rose by
# 10.7 ps in run 25 and 0.4 ps in run 26, so the 10 ps of 1.0 for the wire
# of global routing stands.
set ::margins(5_cts)         10

# The global-route forecast of the 200 worst paths was at most 2.6 ps
# (run 25) and 4.3 ps (run 26) more hopeful than extraction
set ::margins(6_grt)         5

# Extracted, so only the last repairs and sign-off's own extraction remain.
# Sign-off's slack came out 11.3 ps (run 25) and 17.2 ps (run 26) above
# that of the last-repair stage.
set ::margins(6_route)       5
set ::margins(6_eco)         5
