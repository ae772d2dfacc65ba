# ==============================================================================
# setup.tcl
# Block settings that every layout stage reads
# ==============================================================================

# Clocks, and the ports that each one times
set ::settings(clocks)           {clk_core clk_fabric clk_apb}
set ::settings(port_clocks) {
    clk_core   {evt_* dec_*}
    clk_fabric {fab_in_data* fab_out_data*}
    clk_apb    {apb_*}
}

# Signals stay on M1 to M7, and M8 and M9 carry power alone
set ::settings(signal_layers)    M2-M7
set ::settings(clock_layers)     M4-M7

# Keep-out around each macro, in um
set ::settings(macro_halo)       2.16
