# ==============================================================================
# fdg_slice_1100.toml
# Slice partition sign-off configuration, 1.1 GHz grade
# ==============================================================================

include = "signoff/fdg_slice_1100.limits.toml"
design  = "designs/fdg_slice_1100.json"

# The grade's layout is built in a folder of its own
[files]
synth = "build/fdg_slice_1100/synth.v"
def   = "build/fdg_slice_1100/pnr/final.def"
gds   = "build/fdg_slice_1100/pnr/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fdg_slice_1100/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fdg_slice_1100/shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Inputs from the top's strip, and scan inputs, 40% of the period
[[timing.port]]
name     = ["rst_n", "fill_valid", "fill_lane", "fill_stream", "fill_data", "seq_*", "cfg_*", "scan_in"]
modes    = ["func"]
input_ns = [0.0, 0.3636]

# Outputs to the top's strip, and scan outputs, 40% of the period
[[timing.port]]
name      = ["fill_credit", "stat_*", "spare_out", "scan_out"]
modes     = ["func"]
output_ns = [0.0, 0.3636]

# North outputs through the top's port-buffer rows
[[timing.port]]
name      = ["nb_*"]
modes     = ["func"]
output_ns = [0.0, 0.45]

# Scan shift
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# ------------------------------------------------------------------------------
# Constant outputs
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["spare_out"]
reason = "the port is reserved for the B1 change and tied low in A0, as the B1 provisions of the specification say (section 11.3)"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by location after global placement; the RTL ties scan_out low"

# ------------------------------------------------------------------------------
# Outline at RTL freeze
# ------------------------------------------------------------------------------

# The grade keeps the outline and utilization of release 1.0, so that it
# replaces A0 as it stands.
[[goal]]
figure = "die_width_um"
min    = 118.8
max    = 118.8

[[goal]]
figure = "die_height_um"
min    = 147.42
max    = 147.42

[[goal]]
figure = "utilisation_pct"
min    = 56.0
max    = 59.0
