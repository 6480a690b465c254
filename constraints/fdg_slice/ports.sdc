# ==============================================================================
# ports.sdc
# Slice port delays by interface
# ==============================================================================

# Every south port meets a register of the top's strip, which takes 40% of
# the period for its side of the path, the skew between the levels included.
# North outputs reach the top's pins through one buffer, so they take the
# top's 400 ps budget and 50 ps for that buffer.

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core]

# ------------------------------------------------------------------------------
# Reset, refill, sequencer and configuration inputs
# ------------------------------------------------------------------------------

set strip_inputs [get_ports {rst_n fill_valid fill_lane* fill_stream* fill_data* seq_* cfg_*}]
set_input_delay {*}$core_outside -max $strip_input $strip_inputs
set_input_delay {*}$core_outside -min 0.0 $strip_inputs

# ------------------------------------------------------------------------------
# Credits, status and spare outputs
# ------------------------------------------------------------------------------

set strip_outputs [get_ports {fill_credit* stat_* spare_out*}]
set_output_delay {*}$core_outside -max $strip_output $strip_outputs
set_output_delay {*}$core_outside -min 0.0 $strip_outputs

# ------------------------------------------------------------------------------
# North outputs
# ------------------------------------------------------------------------------

set north_outputs [get_ports {nb_valid nb_delay* nb_weight*}]
set_output_delay {*}$core_outside -max $north_output $north_outputs
set_output_delay {*}$core_outside -min 0.0 $north_outputs

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay  {*}$core_outside -max $scan_delay $scan_inputs
set_input_delay  {*}$core_outside -min 0.0 $scan_inputs
set_output_delay {*}$core_outside -max $scan_delay $scan_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_outputs
