# ==============================================================================
# gifu_fdg.toml
# Top-level sign-off configuration
# ==============================================================================

include = "signoff/gifu_fdg.limits.toml"
design  = "design.json"

[files]
synth = "build/gifu_fdg/synth.v"
def   = "build/gifu_fdg/pnr/final.def"
gds   = "build/gifu_fdg/pnr/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/gifu_fdg/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gifu_fdg/shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Scan ports outside shift, where they carry nothing and keep the shift share
[[timing.port]]
name       = ["scan_in", "scan_out"]
modes      = ["func"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fdg_slice"
lef  = "build/fdg_slice/pnr/fdg_slice.lef"
gds  = "build/fdg_slice/pnr/final.gds"
lib  = { slow = "build/fdg_slice/pnr/fdg_slice_SS.lib", typical = "build/fdg_slice/pnr/fdg_slice_TT.lib", fast = "build/fdg_slice/pnr/fdg_slice_FF.lib" }

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by location after global placement; the RTL ties the top's scan_out bits low"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "apb_presetn"]
modes  = ["func"]
reason = "asynchronous reset pins into two-flop reset synchronizers, the core pin one in each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.request*", "u_apb_bridge.acknowledge*"]
reason = "the APB bridge's four-phase request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.hold_*", "u_apb_bridge.core_read_data*", "u_apb_bridge.core_error*"]
reason = "the held access and the read data and error, stable while the request or acknowledge that enables their capture crosses"
