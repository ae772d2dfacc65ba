# ==============================================================================
# margins.tcl
# Setup slack that each stage may lose by sign-off, at 48 aggregates
# ==============================================================================

# In ps. The final extracted setup slack may fall below a stage's worst
# slack by at most that stage's margin. The values are those of 1.0.

# Ideal clocks, which the tree may skew by its bound of 30 ps. On run 16
# the placement forecast of the 200 worst paths was never more hopeful than
# extraction (at most 1.0 ps more pessimistic at the closest), so the skew
# bound is the margin.
set ::margins(4_place)       30

# The tree stage times on the placement forecast with propagated clocks.
# On run 16 the worst slack fell 6.4 ps from this stage to the router's
# extraction, from the wire that global routing adds to the worst paths.
set ::margins(5_cts)         10

# On run 16 the global-route forecast of the worst 200 paths was at most
# 4.0 ps more hopeful than extraction
set ::margins(6_grt)         5

# Extracted, so only the repairs after it and sign-off's own extraction
# remain. On runs 12 and 13 sign-off's slack came out 15.7 ps above that of
# the ECO stage.
set ::margins(6_route)       5
set ::margins(6_eco)         5
