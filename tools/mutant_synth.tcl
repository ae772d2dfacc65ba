# ==============================================================================
# mutant_synth.tcl
# Synthesis of a mutant copy for its proofs
# ==============================================================================

# Words: platform file, output folder, top, include folder, then the sources
lassign $argv platform_file out top include
set sources [lrange $argv 4 end]
source $platform_file
file mkdir $out

set_thread_count 4

read_liberty {*}$::tech(lib_slow)
read_liberty {*}$::tech(lib_macros)

read_rtl -top $top -language 1800-2017 -include $include {*}$sources

# Registers keep their names and polarity, as in the layout's synthesis,
# so that the checker pairs them with the sources
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

synthesize -effort low -stages $out/stages
write_netlist $out/$top.v
