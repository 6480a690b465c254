# ==============================================================================
# groute.tcl
# Slice global routing and repair on its wires
# ==============================================================================

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/report.tcl
source $flow_dir/common/closure.tcl

# ------------------------------------------------------------------------------
# Route settings
# ------------------------------------------------------------------------------

# Share of each layer's tracks held back from global routing for the
# detailed router's detours and pin access.
set layer_adjustment    0.25

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

load_fast_corner
load_stage cts
read_built_constraints
set_dont_use $dont_use_cells

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Overflow of the real capacity stops the step. Edges over the adjusted
# capacity alone are counted in the summary.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_report_file $results_dir/reports/groute_congestion.rpt

# ------------------------------------------------------------------------------
# Repair on the routes
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
find_late_change_paths
run_hook PRE_REPAIR_TCL

repair_design_unheld [list $scan_enable_port 0]
repair_timing -setup
repair_hold

# Cells that the repairs moved or added are legalized and their nets routed
# again.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $results_dir/reports/groute_congestion_repair.rpt
check_placement -verbose

run_hook PRE_REPORT_TCL

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage groute
report_clock_skew -digits 1 >> $results_dir/reports/groute.rpt

write_stage_summary groute [list overflow_tracks \
    [congestion_overflow $results_dir/reports/groute_congestion_repair.rpt]]

save_stage groute
