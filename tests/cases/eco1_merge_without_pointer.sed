# ==============================================================================
# eco1_merge_without_pointer.sed
# Reference copies merge whatever their refresh pointers
# ==============================================================================

/if (refresh_pointer != other.refresh_pointer) return 0;/d
