# ==============================================================================
# gate_missing_port.sed
# Output budget on a port the design lacks
# ==============================================================================

/^set_output_delay .*-min 0 *\[get_ports evt_ready\]$/a\
set_output_delay {*}$core_clock -max 500 [get_ports evt_tag]
