# ==============================================================================
# margins.tcl
# Setup slack that each stage may lose by sign-off, for the derivative
# ==============================================================================

# In ps. The final extracted setup slack may fall below a stage's worst
# slack by at most that stage's margin. Until the derivative's first pass
# is measured these are release 1.0's margins (runs 12, 13 and 16); the
# derivative's own follow from its stage reports and sign-off report.
set ::margins(4_place)       30
set ::margins(5_cts)         10
set ::margins(6_grt)         5
set ::margins(6_route)       5
set ::margins(6_eco)         5
