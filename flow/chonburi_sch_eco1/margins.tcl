# ==============================================================================
# margins.tcl
# Setup slack that the ECO may lose against 1.0
# ==============================================================================

# In ps. The stage margins of 1.0 are not derived again for the ECO. Its
# sign-off setup slack is judged against the last stage of 1.0 and that
# stage's margin.
set ::margins(6_eco)         5
