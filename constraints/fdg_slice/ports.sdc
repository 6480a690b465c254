# ==============================================================================
# ports.sdc
# Slice port delays by interface
# ==============================================================================

# Every slice port meets a register of the top at the slice's south edge, so
# the period is shared: the top takes the input delay from its register's
# clock to the slice pin, wires and the clock skew between the levels
# included, and the slice takes the rest to its own register. North outputs
# cross only the top's port-buffer rows to its pins, whose 400 ps outside
# leave 150 ps for those buffers and the skew.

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
