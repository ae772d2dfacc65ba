#!/bin/sh
# ==============================================================================
# equiv_job.sh
# Equivalence job of the placed netlist against the RTL
# ==============================================================================

# Words: platform file, top. Paths count from the checker's folder.
platform=$1
top=$2
libs=$(tclsh <<TCL
source $platform
puts [join [lmap lib [concat \$::tech(lib_slow) \$::tech(lib_macros)] { format "'%s'" \$lib }] ", "]
TCL
)

# Three clocks make the control rule refuse the crossings, so it is off and
# the crossings are left to the sign-off check. Functional mode holds the
# scan controls low.
cat <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libs]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_fabric', 'clk_apb']
constants: {scan_en: 0, scan_mode: 0}
control_rule: off
hints: ['in/stages']
threads: 8
budget_wall_s: 3600
JOB
