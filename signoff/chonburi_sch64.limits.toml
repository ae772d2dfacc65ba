# ==============================================================================
# chonburi_sch64.limits.toml
# Sign-off limits of the 64-aggregate scheduler slice
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 100000

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.0333]

[[timing.clock]]
name           = "clk_fabric"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk_apb"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# Scan shift runs every clock at 100 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "evt_*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "dec_*"
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = "fab_*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.550]

[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 4.000]
output_ns = [0.0, 4.000]

# ------------------------------------------------------------------------------
# Power and routing
# ------------------------------------------------------------------------------

[limits]
ir_drop_pct = 2.5

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_64x256 = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------------------
# Throughput and latency
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_max_decision_interval_cycles"
max    = 8.0

[[goal]]
figure = "bench_max_event_latency_cycles"
max    = 20.0

# Refresh wait of the bench's starvation phase, in intervals, against the
# bound of the rotating order at 64 aggregates under the densest command
# traffic
[[goal]]
figure = "bench_max_refresh_wait_intervals"
max    = 111.0

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The outline that 50% starting utilization gives to the derivative's
# synthesized netlist: a 326.81 x 131.22 um core at 2.5:1 inside a
# 331.13 x 135.54 um die
[[goal]]
figure = "die_area_um2"
max    = 44900.0
