# ==============================================================================
# chonburi_sch_eco1.toml
# Sign-off configuration of the releases of 48 aggregates after 1.0
# ==============================================================================

include = "signoff/chonburi_sch_eco1.limits.toml"
design  = "eco/design.json"

[files]
synth = "build/eco1/flow/synth/chonburi_sch.v"
def   = "build/eco1/flow/6_final.def"
gds   = "build/eco1/flow/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Every input is driven by BUFx4_ASAP7_75t_R and every output drives 4 fF
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan ports take their chain's clock in both modes
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Shift mode gives every other port 40% of the 10 ns cycle
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Each domain's reset pin reaches only two-stage synchronizers; scan mode
# bypasses them, so the entry holds in the functional mode.
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_fabric_n", "rst_apb_n"]
modes  = ["func"]
reason = "asynchronous reset pins, released through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request_toggle", "u_cfg.ack_toggle"]
reason = "APB command and response toggles"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.request_addr", "u_apb.request_write", "u_apb.request_wdata", "u_cfg.response_rdata", "u_cfg.response_error"]
reason = "command and response fields held until the toggle has crossed"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
reason = "scan chains are stitched after placement"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Bumps stand in rows 30 um apart, over every third M9 strap, with the
# rails alternating along each row. Odd rows move one strap east, so that
# the rails alternate upward too, and their last bump takes the VDD strap
# one place west to stay on the die. Both rails then have bumps within 22 um
# of the west and east edges. Each bump's 16 um pad feeds its strap at
# three points.
[power]
sources.VDD = [
    ["M9", 17.16, 44.0], ["M9", 17.16, 50.0], ["M9", 17.16, 56.0],
    ["M9", 17.16, 104.0], ["M9", 17.16, 110.0], ["M9", 17.16, 116.0],
    ["M9", 37.16, 14.0], ["M9", 37.16, 20.0], ["M9", 37.16, 26.0],
    ["M9", 37.16, 74.0], ["M9", 37.16, 80.0], ["M9", 37.16, 86.0],
    ["M9", 77.16, 44.0], ["M9", 77.16, 50.0], ["M9", 77.16, 56.0],
    ["M9", 77.16, 104.0], ["M9", 77.16, 110.0], ["M9", 77.16, 116.0],
    ["M9", 97.16, 14.0], ["M9", 97.16, 20.0], ["M9", 97.16, 26.0],
    ["M9", 97.16, 74.0], ["M9", 97.16, 80.0], ["M9", 97.16, 86.0],
    ["M9", 137.16, 44.0], ["M9", 137.16, 50.0], ["M9", 137.16, 56.0],
    ["M9", 137.16, 104.0], ["M9", 137.16, 110.0], ["M9", 137.16, 116.0],
    ["M9", 157.16, 14.0], ["M9", 157.16, 20.0], ["M9", 157.16, 26.0],
    ["M9", 157.16, 74.0], ["M9", 157.16, 80.0], ["M9", 157.16, 86.0],
    ["M9", 197.16, 44.0], ["M9", 197.16, 50.0], ["M9", 197.16, 56.0],
    ["M9", 197.16, 104.0], ["M9", 197.16, 110.0], ["M9", 197.16, 116.0],
    ["M9", 217.16, 14.0], ["M9", 217.16, 20.0], ["M9", 217.16, 26.0],
    ["M9", 217.16, 74.0], ["M9", 217.16, 80.0], ["M9", 217.16, 86.0],
    ["M9", 257.16, 44.0], ["M9", 257.16, 50.0], ["M9", 257.16, 56.0],
    ["M9", 257.16, 104.0], ["M9", 257.16, 110.0], ["M9", 257.16, 116.0],
    ["M9", 277.16, 14.0], ["M9", 277.16, 20.0], ["M9", 277.16, 26.0],
    ["M9", 277.16, 74.0], ["M9", 277.16, 80.0], ["M9", 277.16, 86.0],
    ["M9", 297.16, 44.0], ["M9", 297.16, 50.0], ["M9", 297.16, 56.0],
    ["M9", 297.16, 104.0], ["M9", 297.16, 110.0], ["M9", 297.16, 116.0],
]
sources.VSS = [
    ["M9", 7.16, 14.0], ["M9", 7.16, 20.0], ["M9", 7.16, 26.0],
    ["M9", 7.16, 74.0], ["M9", 7.16, 80.0], ["M9", 7.16, 86.0],
    ["M9", 47.16, 44.0], ["M9", 47.16, 50.0], ["M9", 47.16, 56.0],
    ["M9", 47.16, 104.0], ["M9", 47.16, 110.0], ["M9", 47.16, 116.0],
    ["M9", 67.16, 14.0], ["M9", 67.16, 20.0], ["M9", 67.16, 26.0],
    ["M9", 67.16, 74.0], ["M9", 67.16, 80.0], ["M9", 67.16, 86.0],
    ["M9", 107.16, 44.0], ["M9", 107.16, 50.0], ["M9", 107.16, 56.0],
    ["M9", 107.16, 104.0], ["M9", 107.16, 110.0], ["M9", 107.16, 116.0],
    ["M9", 127.16, 14.0], ["M9", 127.16, 20.0], ["M9", 127.16, 26.0],
    ["M9", 127.16, 74.0], ["M9", 127.16, 80.0], ["M9", 127.16, 86.0],
    ["M9", 167.16, 44.0], ["M9", 167.16, 50.0], ["M9", 167.16, 56.0],
    ["M9", 167.16, 104.0], ["M9", 167.16, 110.0], ["M9", 167.16, 116.0],
    ["M9", 187.16, 14.0], ["M9", 187.16, 20.0], ["M9", 187.16, 26.0],
    ["M9", 187.16, 74.0], ["M9", 187.16, 80.0], ["M9", 187.16, 86.0],
    ["M9", 227.16, 44.0], ["M9", 227.16, 50.0], ["M9", 227.16, 56.0],
    ["M9", 227.16, 104.0], ["M9", 227.16, 110.0], ["M9", 227.16, 116.0],
    ["M9", 247.16, 14.0], ["M9", 247.16, 20.0], ["M9", 247.16, 26.0],
    ["M9", 247.16, 74.0], ["M9", 247.16, 80.0], ["M9", 247.16, 86.0],
    ["M9", 287.16, 44.0], ["M9", 287.16, 50.0], ["M9", 287.16, 56.0],
    ["M9", 287.16, 104.0], ["M9", 287.16, 110.0], ["M9", 287.16, 116.0],
    ["M9", 307.16, 14.0], ["M9", 307.16, 20.0], ["M9", 307.16, 26.0],
    ["M9", 307.16, 74.0], ["M9", 307.16, 80.0], ["M9", 307.16, 86.0],
]

# ------------------------------------------------------------------------------
# Committed views
# ------------------------------------------------------------------------------

# make eco1-views-commit copies the abstract and the timing models of 1.3
# from the build, beside those of 1.0
[[rebuilt]]
committed = "views/chonburi_sch_eco1/*.lef"
built     = "build/eco1/flow/views/*.lef"

[[rebuilt]]
committed = "views/chonburi_sch_eco1/*.lib"
built     = "build/eco1/flow/views/*.lib"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["evt_data[24]", "evt_data[25]", "evt_data[26]", "evt_data[27]",
          "evt_data[28]", "evt_data[29]", "evt_data[30]", "evt_data[31]"]
reason = "bits 31:24 of the event word are ignored by the interface"

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Refresh wait of the bench's starvation phase, in intervals, against the
# bound of the rotating order at 48 aggregates under the densest command
# traffic (interface, section 5.4)
[[goal]]
figure = "bench_max_refresh_wait_intervals"
max    = 83.0
