# ==============================================================================
# crossings.sdc
# Top-level reset pins and clock-domain crossings
# ==============================================================================

# Every crossing is bounded by one core period, the shortest of both clocks,
# which keeps the skew between the bits of a held word far below the two
# cycles that its synchronized strobe takes.
set crossing_bound 1000.0

# ------------------------------------------------------------------------------
# Reset pins
# ------------------------------------------------------------------------------

# Both reset pins are asynchronous and enter only their own reset
# synchronizer, so the wire to its first stage is bounded and hold is not
# checked.
set reset_pins [get_ports {core_rst_n apb_presetn}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins
