# ==============================================================================
# fdg_slice.limits.toml
# Slice partition sign-off limits
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 52000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 5.0

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "core"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# ------------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ------------------------------------------------------------------------------

# 118.8 x 147.42 um at 57.3% utilization
[[goal]]
figure = "die_area_um2"
min    = 17513.0
max    = 17514.0
