# ==============================================================================
# synth.tcl
# Synthesis of chonburi_sch for the layout
# ==============================================================================

# Words: platform file, output folder, top, SDC, then the sources.
lassign $argv platform_file out top sdc
set sources [lrange $argv 4 end]
source $platform_file
file mkdir $out

set_thread_count 8

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Slow corner, all three Vt, macros last
read_liberty {*}$::tech(lib_slow)
read_liberty {*}$::tech(lib_macros)
read_lef $::tech(lef_tech)
read_lef {*}$::tech(lef_cells)
read_lef {*}$::tech(lef_macros)

# Scan twins enter at the swap after the floorplan, and the clock
# inverters are kept for the tree builder.
set_dont_use {SDF* CKINVDC* ICGx*DC_* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_rtl -top $top -language 1800-2017 {*}$sources

# Registers pair by name with the RTL for the register-level checks, and
# none may hold the complement of its source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_sdc -read_dir /opt/signoff $sdc

# ------------------------------------------------------------------------------
# Build and reports
# ------------------------------------------------------------------------------

synthesize -effort medium -stages $out/stages

write_netlist $out/$top.v
write_register_record -flat $out/registers.tsv
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_cell_usage > $out/modules.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt
report_wns > $out/wns.rpt
