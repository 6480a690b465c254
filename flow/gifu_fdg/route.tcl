# ==============================================================================
# route.tcl
# Top detailed routing, antenna check and extracted timing
# ==============================================================================

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/report.tcl
source $flow_dir/common/closure.tcl

# ------------------------------------------------------------------------------
# Route settings
# ------------------------------------------------------------------------------

# The router starts only on a design within this much of setup, in ps,
# unless the settings give a bound of their own.
if {![info exists setup_entry_slack]} {
    set setup_entry_slack -20
}

set extraction_rules    $platform_dir/rcx_patterns.rules

# Hold margin kept on the extracted routes, in ps, unless the settings give
# their own. Sign-off timed the refill inputs' hold some 7 ps below the
# router's own extraction, and flat timing counts their budgets from a
# reference 5.5 ps earlier at the fast corner.
if {![info exists routed_hold_margin]} {
    set routed_hold_margin 18
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

load_fast_corner
load_stage groute
read_built_constraints
estimate_parasitics -global_routing

set entry_slack [worst_slack -max -scene slow]
if {$entry_slack < $setup_entry_slack} {
    error [format "setup misses by %.1f ps on the global routes; not routed" $entry_slack]
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route \
    -output_drc           $results_dir/reports/route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    [lindex [split $signal_layers -] 1] \
    -verbose              1

unset_dont_use [get_lib_cells $hold_cells]
run_hook ROUTED_REPAIR_TCL
set_dont_use [get_lib_cells $hold_cells]

detailed_route -check_only -output_drc $results_dir/reports/route_drc_check.rpt
set router_markers [marker_count $results_dir/reports/route_drc_check.rpt]
set antenna_faults [check_antennas -report_file $results_dir/reports/route_antennas.rpt]

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

# The database is saved first: extraction adds nothing to it, and sign-off
# extracts afresh.
save_stage route

extract_parasitics -ext_model_file $extraction_rules
write_spef $results_dir/route.spef
read_spef $results_dir/route.spef

report_stage route
report_clock_skew -digits 1 >> $results_dir/reports/route.rpt

write_stage_summary route [list router_markers $router_markers antenna_faults $antenna_faults]
