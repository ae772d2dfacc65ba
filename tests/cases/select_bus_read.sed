# ==============================================================================
# select_bus_read.sed
# The real-time search wrapper giving the unit the spare port on a rebuild
# ==============================================================================

# A rebuild loads the real-time half of the bus into the summary, so the
# proof must refuse a copy that gives the unit the spare port there
s/^    \.build_rt  (build_valid ? build_rt : free_rt),$/    .build_rt  (free_rt),/
