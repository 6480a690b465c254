# ==============================================================================
# gifu_fdg_1100.limits.toml
# Top-level sign-off limits, 1.1 GHz grade
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 24000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"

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
name           = "apb"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# ------------------------------------------------------------------------------
# Ports by interface
# ------------------------------------------------------------------------------

# North, beam-summing neighbor
[[timing.port]]
name      = ["nb_*"]
modes     = ["func"]
output_ns = [0.0, 0.40]

# West, refill stream
[[timing.port]]
name      = ["rf_t*"]
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

# South, acquisition sequencer
[[timing.port]]
name      = ["sq_*"]
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

# West, APB
[[timing.port]]
name      = ["apb_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan shift
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Drivers and loads
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_pairs_per_sample"
min    = 128

# Outline of release 1.0, kept so that the grade is a drop-in replacement: 1021.68 x 173.88 um
[[goal]]
figure = "die_area_um2"
min    = 177649.0
max    = 177650.0
