# ==============================================================================
# estimate.tcl
# Wire estimates forecast from the extraction rules
# ==============================================================================

# The router forecasts each wire's capacitance from the OpenRCX rules that
# sign-off extracts with, in place of one value a layer. It must come after
# the layer values, which would otherwise end the forecast.
set_estimate_model forecast
set_extraction_rules_file $::tech(rcx_rules)
