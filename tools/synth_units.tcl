# ==============================================================================
# synth_units.tcl
# Synthesis with the units kept, for their sizes
# ==============================================================================

# Words: platform file, output folder, top, SDC, then the sources. The
# settings are those of synth.tcl, with the units of the top kept as
# modules. Its netlist is for the unit table only and never reaches the
# layout.
lassign $argv platform_file out top sdc
set sources [lrange $argv 4 end]
source $platform_file
file mkdir $out

set_thread_count 8

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

read_liberty {*}$::tech(lib_slow)
read_liberty {*}$::tech(lib_macros)
read_lef $::tech(lef_tech)
read_lef {*}$::tech(lef_cells)
read_lef {*}$::tech(lef_macros)

set_dont_use {SDF* CKINVDC* ICGx*DC_* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# Constants still pass into kept modules and unread outputs go, as in the
# flat build, but no logic is shared across a unit's border.
set_keep_hierarchy {sch_intake sch_rt_select sch_ls_select sch_decide sch_apb sch_cfg
    sch_fabric_pipe sch_sram_256x128 sch_sram_64x256 sch_reset_sync}

read_rtl -top $top -language 1800-2017 {*}$sources

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_sdc -read_dir /opt/signoff $sdc

# ------------------------------------------------------------------------------
# Build and reports
# ------------------------------------------------------------------------------

synthesize -effort medium

write_netlist $out/$top.v
report_results > $out/results.rpt
report_cell_usage > $out/modules.rpt
