# ==============================================================================
# gifu_fdg_1100_b1.toml
# Top-level B1 stepping of the 1.1 GHz grade
# ==============================================================================

include = "signoff/gifu_fdg_1100.limits.toml"
design  = "eco/b1/designs/gifu_fdg_1100.json"

[files]
synth = "build/gifu_fdg_1100_b1/synth.v"
def   = "build/gifu_fdg_1100_b1/pnr/final.def"
gds   = "build/gifu_fdg_1100_b1/pnr/final.gds"

# ------------------------------------------------------------------------------
# Frozen A0 layout
# ------------------------------------------------------------------------------

# B1 rewires spare cells on the grade's routed A0 top, as on A0's: every
# cell stays in place and the layers below M1 stay as they are. The A0
# layout is given as its DEF, which the sign-off sessions read. The flags
# are the first spare flop of eight groups, and the read data of STATUS
# bits 8 to 15 gains them.
[frozen]
start  = "build/gifu_fdg_1100/pnr/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree", "base_layers"]
except = ["spare_0_flop_0", "spare_1_flop_0", "spare_2_flop_0", "spare_3_flop_0",
          "spare_64_flop_0", "spare_65_flop_0", "spare_66_flop_0", "spare_67_flop_0",
          "u_apb_bridge.core_read_data[8]", "u_apb_bridge.core_read_data[9]",
          "u_apb_bridge.core_read_data[10]", "u_apb_bridge.core_read_data[11]",
          "u_apb_bridge.core_read_data[12]", "u_apb_bridge.core_read_data[13]",
          "u_apb_bridge.core_read_data[14]", "u_apb_bridge.core_read_data[15]"]
reason = "the B1 underrun flags are spare gates and flops wired into the A0 netlist"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/gifu_fdg_1100/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gifu_fdg_1100/shift.sdc"]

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
lef  = "build/fdg_slice_1100_b1/pnr/fdg_slice.lef"
gds  = "build/fdg_slice_1100_b1/pnr/final.gds"
lib  = { slow = "build/fdg_slice_1100_b1/pnr/fdg_slice_SS.lib", typical = "build/fdg_slice_1100_b1/pnr/fdg_slice_TT.lib", fast = "build/fdg_slice_1100_b1/pnr/fdg_slice_FF.lib" }

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by location after global placement; the RTL ties the top's scan_out bits low"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_penable"]
reason = "the bridge starts an access at its setup phase and ends it with pready, so it needs no penable to find the access phase"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register holds more than 16 bits, so the upper write data bits are ignored, as the register map says"

[[allow]]
what   = "unread_input"
names  = ["sq_line_params[52]", "sq_line_params[53]", "sq_line_params[54]", "sq_line_params[55]", "sq_line_params[56]", "sq_line_params[57]", "sq_line_params[58]", "sq_line_params[59]", "sq_line_params[60]", "sq_line_params[61]", "sq_line_params[62]", "sq_line_params[63]"]
reason = "reserved bits of the line parameters above the tag at five lanes, ignored as the interface says"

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
scheme = "static"
from   = ["u_slice_*.spare_out[1]"]
reason = "the upper bit of each slice's reserved spare output stays tied low in B1 (GIFU-FDG Specification, section 11.3)"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.hold_*", "u_apb_bridge.core_read_data*", "u_apb_bridge.core_error*"]
reason = "the held access and the read data and error, stable while the request or acknowledge that enables their capture crosses"

# ------------------------------------------------------------------------------
# Outline of release 1.0
# ------------------------------------------------------------------------------

# The grade keeps the outline of release 1.0, so that it replaces A0 as it
# stands.
[[goal]]
figure = "die_width_um"
min    = 1021.68
max    = 1021.68

[[goal]]
figure = "die_height_um"
min    = 173.88
max    = 173.88
