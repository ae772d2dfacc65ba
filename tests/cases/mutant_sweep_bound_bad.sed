# ==============================================================================
# mutant_sweep_bound_bad.sed
# Bit 26 of 'reference - value' stuck at 0
# ==============================================================================

s/beyond_bound(reference - value)/beyond_bound((reference - value) \& 32'hfbff_ffff)/
