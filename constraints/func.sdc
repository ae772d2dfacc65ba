# ==============================================================================
# func.sdc
# Functional mode constraints of chonburi_sch
# ==============================================================================

# Times in ps and loads in fF, as the ASAP7 libraries give them.

# ==============================================================================
# Clocks
# ==============================================================================

create_clock -name clk_core   -period 1111  [get_ports clk_core]
create_clock -name clk_fabric -period 1000  [get_ports clk_fabric]
create_clock -name clk_apb    -period 10000 [get_ports clk_apb]

set_clock_uncertainty -setup 33.3 [get_clocks clk_core]
set_clock_uncertainty -hold  8.0  [get_clocks clk_core]
set_clock_uncertainty -setup 30.0 [get_clocks clk_fabric]
set_clock_uncertainty -hold  8.0  [get_clocks clk_fabric]
set_clock_uncertainty -setup 300  [get_clocks clk_apb]
set_clock_uncertainty -hold  8.0  [get_clocks clk_apb]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ==============================================================================
# Mode
# ==============================================================================

# Functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

# Functional mode holds the scan mode select low
set_case_analysis 0 [get_ports scan_mode]

# ==============================================================================
# Drivers, loads and derates
# ==============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only, so they get twice the margin.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ==============================================================================
# clk_core interfaces
# ==============================================================================

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

# Events
set_input_delay  {*}$core_clock -max 500 [get_ports {evt_valid evt_data[*]}]
set_input_delay  {*}$core_clock -min 0   [get_ports {evt_valid evt_data[*]}]
set_output_delay {*}$core_clock -max 500 [get_ports evt_ready]
set_output_delay {*}$core_clock -min 0   [get_ports evt_ready]

# Decisions
set_input_delay  {*}$core_clock -max 445 [get_ports dec_ready]
set_input_delay  {*}$core_clock -min 0   [get_ports dec_ready]
set_output_delay {*}$core_clock -max 445 [get_ports {dec_valid dec_data[*]}]
set_output_delay {*}$core_clock -min 0   [get_ports {dec_valid dec_data[*]}]

# Scan chains 0 to 12
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}]
set_input_delay  {*}$core_clock -max 500 $core_scan_in
set_input_delay  {*}$core_clock -min 0   $core_scan_in
set_output_delay {*}$core_clock -max 500 $core_scan_out
set_output_delay {*}$core_clock -min 0   $core_scan_out

# ==============================================================================
# clk_fabric interfaces
# ==============================================================================

set fabric_clock [at_mean_arrival clk_fabric]

# Pass-through bus
set_input_delay  {*}$fabric_clock -max 500 [get_ports {fab_in_data[*]}]
set_input_delay  {*}$fabric_clock -min 0   [get_ports {fab_in_data[*]}]
set_output_delay {*}$fabric_clock -max 550 [get_ports {fab_out_data[*]}]
set_output_delay {*}$fabric_clock -min 0   [get_ports {fab_out_data[*]}]

# Scan chains 13 and 14
set fabric_scan_in  [get_ports {scan_in[13] scan_in[14]}]
set fabric_scan_out [get_ports {scan_out[13] scan_out[14]}]
set_input_delay  {*}$fabric_clock -max 500 $fabric_scan_in
set_input_delay  {*}$fabric_clock -min 0   $fabric_scan_in
set_output_delay {*}$fabric_clock -max 500 $fabric_scan_out
set_output_delay {*}$fabric_clock -min 0   $fabric_scan_out

# ==============================================================================
# clk_apb interfaces
# ==============================================================================

set apb_clock [at_mean_arrival clk_apb]

# APB3
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_clock -max 4000 $apb_inputs
set_input_delay  {*}$apb_clock -min 0    $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0    $apb_outputs

# Scan chain 15
set_input_delay  {*}$apb_clock -max 4000 [get_ports {scan_in[15]}]
set_input_delay  {*}$apb_clock -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$apb_clock -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_clock -min 0    [get_ports {scan_out[15]}]

# ==============================================================================
# Resets
# ==============================================================================

# The resets are asynchronous at their pins and enter each domain through a
# two-stage synchronizer, so they keep a bound of one fabric cycle and no hold
# check.
set reset_ports [get_ports {rst_core_n rst_fabric_n rst_apb_n}]
set_max_delay -ignore_clock_latency 1000 -from $reset_ports
set_false_path -hold -from $reset_ports

# rst_apb_n also masks the APB outputs without a register, so that no
# transfer completes during reset. That path gets the APB cycle less the
# output budget.
set_max_delay -ignore_clock_latency 6000 -from [get_ports rst_apb_n] -to $apb_outputs

# ==============================================================================
# APB and core crossing
# ==============================================================================

# Commands and responses cross as toggles through two-stage synchronizers, and
# their fields are held until the toggle has been seen. The fields and the
# toggles must arrive within one core cycle, and the synchronizers take the
# place of a hold check.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk_apb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]

# Responses return the same way
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk_core] -to [get_clocks clk_apb]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]
