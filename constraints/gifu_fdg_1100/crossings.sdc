# ==============================================================================
# crossings.sdc
# Top-level reset pins and clock-domain crossings at 1.1 GHz
# ==============================================================================

# Every crossing is bounded by one core period of the grade (crossing_bound,
# set by the mode), the shortest of both clocks, which keeps the skew between
# the bits of a held word far below the two cycles that its synchronized
# strobe takes.

# ------------------------------------------------------------------------------
# Reset pins
# ------------------------------------------------------------------------------

# Both reset pins are asynchronous and enter only reset synchronizers, the
# core pin one in each domain, so the wire to each first stage is bounded and
# hold is not checked.
set reset_pins [get_ports {core_rst_n apb_presetn}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# ------------------------------------------------------------------------------
# APB bridge
# ------------------------------------------------------------------------------

# The request and the held access cross to core, where the request's
# synchronizer qualifies the held words. The bound keeps every bit ahead of
# the request, which takes two core cycles through its synchronizer.
set apb_to_core [get_cells {u_apb_bridge.request* u_apb_bridge.hold_*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $apb_to_core -to [get_clocks core]
set_false_path -hold -from $apb_to_core -to [get_clocks core]

# The acknowledge, the read data and the error cross back to apb, where the
# acknowledge's synchronizer qualifies the held words.
set core_to_apb [get_cells {u_apb_bridge.acknowledge* u_apb_bridge.core_read_data* u_apb_bridge.core_error*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $core_to_apb -to [get_clocks apb]
set_false_path -hold -from $core_to_apb -to [get_clocks apb]
