# ==============================================================================
# gate_no_clock.sed
# Functional constraints without the fabric clock
# ==============================================================================

/^create_clock -name clk_fabric /d
