# ==============================================================================
# taint_netlist.ys
# The design read by read_slang, flattened to an AND-inverter graph for the
# taint model of scripts/taint_model.py
# ==============================================================================

# Registers only: the design has no memories inside the wrapper, since the
# macros lie outside it. Undriven bits are tied to 0; the taint model frees
# every register's start value itself. The full optimisation removes the
# dead branches of multiplexer trees, such as s ? a : (s ? 0 : b), whose
# select would otherwise taint the output although it cannot change it.
hierarchy -check
proc
flatten
opt_clean
memory -nomap
memory_map
opt -full
async2sync
techmap
opt -fast
setundef -undriven -zero
dffunmap
aigmap
stat
