# ==============================================================================
# mutant_sweep_bound.sed
# Bit 26 of 'reference - value' stuck at 1
# ==============================================================================

# Forcing the bit in the argument equals forcing pin A of the nonzero test,
# because the sign test reads bits 31 and 30 only. Each call on
# 'reference - value' feeds one output of the wrapper alone.
s/beyond_bound(reference - value)/beyond_bound((reference - value) | 32'h0400_0000)/
