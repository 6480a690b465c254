# ==============================================================================
# groute.tcl
# Top global routing and repair on its wires
# ==============================================================================

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/report.tcl
source $flow_dir/common/closure.tcl

# ------------------------------------------------------------------------------
# Route settings
# ------------------------------------------------------------------------------

# Share of each layer's tracks held back from global routing for the
# detailed router's detours and pin access. M2 keeps a quarter for the
# cells' pins; the layers above carry the strip's long straight buses and
# keep a tenth.
set layer_adjustments   {M2 0.25 M3-M7 0.10}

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
foreach {layers share} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $share
}
global_route -congestion_report_file $results_dir/reports/groute_congestion.rpt

# ------------------------------------------------------------------------------
# Repair on the routes
# ------------------------------------------------------------------------------

# Hold is left to the repair on the extracted routes. The global routes'
# estimate puts the top's registers some 100 ps later than extraction does,
# on the tree's long branches, and hold repaired on it took 4,200 delay cells
# that the routes did not need.
run_hook PRE_REPAIR_TCL
estimate_parasitics -global_routing
repair_design_unheld [list $scan_enable_port 0]
repair_timing -setup

# Cells that the repairs moved or added are legalized and their nets routed
# again.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $results_dir/reports/groute_congestion_repair.rpt
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage groute
report_clock_skew -digits 1 >> $results_dir/reports/groute.rpt

write_stage_summary groute [list overflow_tracks \
    [congestion_overflow $results_dir/reports/groute_congestion_repair.rpt]]

save_stage groute
