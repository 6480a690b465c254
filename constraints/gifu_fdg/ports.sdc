# ==============================================================================
# ports.sdc
# Top-level port delays by interface
# ==============================================================================

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core]
set apb_outside  [at_mean_arrival apb]

# ------------------------------------------------------------------------------
# North, beam-summing neighbor
# ------------------------------------------------------------------------------

set north_outputs [get_ports {nb_valid* nb_delay* nb_weight*}]
set_output_delay {*}$core_outside -max $north_output $north_outputs
set_output_delay {*}$core_outside -min 0.0 $north_outputs

# ------------------------------------------------------------------------------
# West, refill stream
# ------------------------------------------------------------------------------

set refill_inputs  [get_ports {rf_tdata* rf_tdest* rf_tvalid}]
set refill_outputs [get_ports rf_tready]
set_input_delay  {*}$core_outside -max $refill_delay $refill_inputs
set_input_delay  {*}$core_outside -min 0.0 $refill_inputs
set_output_delay {*}$core_outside -max $refill_delay $refill_outputs
set_output_delay {*}$core_outside -min 0.0 $refill_outputs

# ------------------------------------------------------------------------------
# South, acquisition sequencer
# ------------------------------------------------------------------------------

set sequencer_inputs  [get_ports {sq_sample sq_line_valid sq_line_params*}]
set sequencer_outputs [get_ports sq_line_ready]
set_input_delay  {*}$core_outside -max $sequencer_delay $sequencer_inputs
set_input_delay  {*}$core_outside -min 0.0 $sequencer_inputs
set_output_delay {*}$core_outside -max $sequencer_delay $sequencer_outputs
set_output_delay {*}$core_outside -min 0.0 $sequencer_outputs

# ------------------------------------------------------------------------------
# West, APB
# ------------------------------------------------------------------------------

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay  {*}$apb_outside -max $apb_delay $apb_inputs
set_input_delay  {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max $apb_delay $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# ------------------------------------------------------------------------------
# South, scan
# ------------------------------------------------------------------------------

# Chains 0 to 31 belong to the slices and 32 and 33 to the top's core logic.
# Chain 34 holds the APB side of the bridge.
set apb_scan_inputs   [get_ports {scan_in[34]}]
set apb_scan_outputs  [get_ports {scan_out[34]}]
set core_scan_inputs  [delete_from_list [get_ports scan_in*] $apb_scan_inputs]
set core_scan_outputs [delete_from_list [get_ports scan_out*] $apb_scan_outputs]

set_input_delay  {*}$core_outside -max $core_scan_delay $core_scan_inputs
set_input_delay  {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_delay $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

set_input_delay  {*}$apb_outside -max $apb_scan_delay $apb_scan_inputs
set_input_delay  {*}$apb_outside -min 0.0 $apb_scan_inputs
set_output_delay {*}$apb_outside -max $apb_scan_delay $apb_scan_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_scan_outputs

# ------------------------------------------------------------------------------
# Hold allowance of the layout flow
# ------------------------------------------------------------------------------

# The layout flow pads the core clock's inputs' hold beyond their budget by
# input_hold_allowance (ps), since the top alone counts the budget from a
# later mean clock arrival than the flat design, whose slice registers
# count one by one. Sign-off sets no allowance and times the budgets as
# they stand.
if {[info exists ::input_hold_allowance]} {
    set core_inputs [concat $refill_inputs $sequencer_inputs $core_scan_inputs]
    set_input_delay {*}$core_outside -min [expr {-$::input_hold_allowance}] $core_inputs
}
