# ==============================================================================
# place.tcl
# Top global placement, repair and legalization
# ==============================================================================

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/report.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/spares.tcl

load_stage floorplan
read_constraints
set_dont_use $dont_use_cells

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

run_hook PRE_GLOBAL_PLACE_TCL

global_placement -timing_driven -density $place_density

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# The groups go in on the global places, ahead of the chains, which then
# take in their flops.
insert_spare_groups $spare_prefix $spare_reach $spare_gates $spare_mux $spare_flops $spare_tie \
    $spare_clock_port $scan_enable_port

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Each chain runs through its flops in the order of their global places.
stitch_scan_chains $scan_chains $scan_flop_pattern $first_stage_pattern $scan_band $scan_buffer_master

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
fix_spare_groups $spare_prefix
improve_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# A hook that added path margins for the repair takes them back here, so
# that the reports give the slack itself.
run_hook PRE_REPORT_TCL

estimate_parasitics -placement
report_stage place

set summary [open $results_dir/reports/place.summary w]
puts $summary [format "worst_slack_ps      %.1f" [worst_slack -max]]
puts $summary [format "wns_ps              %.1f" [worst_negative_slack -max]]
puts $summary [format "tns_ps              %.1f" [total_negative_slack -max]]
close $summary

# Equivalence reads the placed netlist without the taps, which have no logic.
write_verilog -remove_cells [list $tap_master] $results_dir/place.v
save_stage place
