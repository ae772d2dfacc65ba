# ==============================================================================
# place.tcl
# Placement, scan stitching and repair
# ==============================================================================

source [file dirname [info script]]/common.tcl

load_stage 3_pdn
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ==============================================================================
# Port buffers
# ==============================================================================

buffer_ports -buffer_cell $::settings(port_buffer)

# ==============================================================================
# Block regions
# ==============================================================================

# A block may fence cells in regions of its own. Its regions.tcl makes them
# and defines join_groups, which adds new cells before each legalization.
if {[file exists $::flow(block)/regions.tcl]} {
    source $::flow(block)/regions.tcl
}

# ==============================================================================
# Placement and scan
# ==============================================================================

# A first placement by wire length gives the places that the chains follow
global_placement -density $::settings(place_density) -skip_io
source [file dirname [info script]]/scan_stitch.tcl

# The scan output gates are made after the power grid, so they are joined
# to the supplies here.
global_connect

global_placement -incremental -timing_driven -density $::settings(place_density)

# ==============================================================================
# Repair at the slow corner
# ==============================================================================

estimate_parasitics -placement

# The scan enable is held by case analysis in both modes, so its tree is
# built only on request.
repair_design -case_ports -slew_margin $::settings(slew_margin) -cap_margin $::settings(cap_margin)
repair_timing -setup -repair_tns 100

# Repair cells join the block's regions before legalization
if {[llength [info procs join_groups]]} {
    join_groups $block
}
detailed_placement
check_placement -verbose

report_stage 4_place
save_stage 4_place
write_verilog -remove_cells [list $::tech(tap_cell)] $::flow(dir)/4_place.v
