# ==============================================================================
# place.tcl
# Placement and scan settings
# ==============================================================================

# Bus band along the north edge and the stage boxes at its ends, in um
set ::settings(band_height)      32.0
set ::settings(stage_width)      20.0

# Port buffers stay off SLVT
set ::settings(port_buffer)      BUFx4_ASAP7_75t_L

# Chains by clock domain, in the order of scan_in and scan_out
set ::settings(scan_chains)      {clk_core 13 clk_fabric 2 clk_apb 1}

# Gate that drives each scan output, held low outside scan mode
set ::settings(scan_out_gate)    AND2x2_ASAP7_75t_R

# Placement and repair
set ::settings(place_density)    0.64
set ::settings(slew_margin)      10
set ::settings(cap_margin)       10
