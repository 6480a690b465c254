# ==============================================================================
# fdg_slice_1100_b1.toml
# Slice B1 stepping of the 1.1 GHz grade
# ==============================================================================

include = "signoff/fdg_slice_1100.limits.toml"
design  = "eco/b1/designs/fdg_slice_1100.json"

[files]
synth = "build/fdg_slice_1100_b1/synth.v"
def   = "build/fdg_slice_1100_b1/pnr/final.def"
gds   = "build/fdg_slice_1100_b1/pnr/final.gds"

# ------------------------------------------------------------------------------
# Frozen A0 layout
# ------------------------------------------------------------------------------

# B1 rewires spare cells on the grade's routed A0 slice, as on A0's: every
# cell stays in place and the layers below M1 stay as they are. The A0
# layout is given as its DEF, which the sign-off sessions read. The stalled visit
# strobe reaches every lane's registers and banks and the visit counter and
# stage valids, so their next state changes. The sample snapshot loads on
# the start term, which loses its s1_valid input. The stall count is four
# spare flops of two groups, and spare_out[0] leaves its tie for A0's
# underrun register.
[frozen]
start  = "build/fdg_slice_1100/pnr/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree", "base_layers"]
except = ["gen_lane*", "u_visit_control.*", "sample_*", "spare_out[0]",
          "spare_25_flop_*", "spare_26_flop_*"]
reason = "the B1 refill priority stalls the visit strobe of every lane up to its cap, and the underrun output leaves its tie for a register"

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
names  = ["spare_out[1]"]
reason = "the reserved port's upper bit stays tied low in B1, as the B1 provisions of the specification say (section 11.3)"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by location after global placement; the RTL ties scan_out low"

# ------------------------------------------------------------------------------
# Outline of release 1.0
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
