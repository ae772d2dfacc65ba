# ==============================================================================
# decide_bus_raw.sed
# The engine's index wrapper with its summary bus unmasked
# ==============================================================================

# Inside tests/mutants/core_index_check.sv the bus goes to the search units
# as the engine drives it, in every cycle
s/^  assign build_agg = build_valid ? engine_build_agg : '0;$/  assign build_agg = engine_build_agg;/
s/^  assign build_ls  = build_valid ? engine_build_ls : '0;$/  assign build_ls  = engine_build_ls;/
s/^  assign build_rt  = build_valid || promote ? engine_build_rt : '0;$/  assign build_rt  = engine_build_rt;/
