# ==============================================================================
# chonburi_sch.toml
# Sign-off configuration of the scheduler slice
# ==============================================================================

include = "signoff/chonburi_sch.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/chonburi_sch.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"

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
