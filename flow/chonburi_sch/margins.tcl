# ==============================================================================
# margins.tcl
# Setup slack that each stage may lose by sign-off
# ==============================================================================

# In ps. The final extracted setup slack may fall below a stage's worst
# slack by at most that stage's margin.

# Ideal clocks, which the tree may skew by its bound of 30 ps, and the
# placement estimate below
set ::margins(4_place)       40

# On the first route, the placement estimate of the 200 worst paths was at
# most 6.1 ps more hopeful than extraction
set ::margins(5_cts)         10

# The global-route estimate of the same paths was at most 4.1 ps more
# hopeful than extraction
set ::margins(6_grt)         5

# Extracted, so only the repairs after it and sign-off's own extraction
# remain. On the first route sign-off's slack came out 13.1 ps above that
# of the ECO stage.
set ::margins(6_route)       5
set ::margins(6_eco)         5
