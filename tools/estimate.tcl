# ==============================================================================
# estimate.tcl
# Wire estimates forecast from the extraction rules
# ==============================================================================

# The router forecasts each wire's capacitance from extraction rules in
# place of one value a layer: from FLOW_ESTIMATE_RULES, the sign-off rules
# with the block's factors, or else the kit's own. It must come after the
# layer values, which would otherwise end the forecast.
set estimate_rules $::tech(rcx_rules)
if {[info exists ::env(FLOW_ESTIMATE_RULES)] && $::env(FLOW_ESTIMATE_RULES) ne ""} {
    set estimate_rules $::env(FLOW_ESTIMATE_RULES)
}
set_estimate_model forecast
set_extraction_rules_file $estimate_rules
