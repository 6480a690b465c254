# ==============================================================================
# fdg_slice_1100.limits.toml
# Slice partition sign-off limits, 1.1 GHz grade
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 52000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M6"

# 5 mW a bank at 1.0 GHz, scaled to the grade's clock
[power]
macro_mw.fakeram_256x64 = 5.5

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# 1.1 GHz grade: the sample period stays 25 cycles (44 MS/s)
[[timing.clock]]
name           = "core"
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# ------------------------------------------------------------------------------
# Outline of release 1.0, kept so that the grade is a drop-in replacement
# ------------------------------------------------------------------------------

# 118.8 x 147.42 um at 57.3% utilization
[[goal]]
figure = "die_area_um2"
min    = 17513.0
max    = 17514.0
