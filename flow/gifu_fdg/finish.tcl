# ==============================================================================
# finish.tcl
# Top fill, final checks, database, netlist and stream
# ==============================================================================

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/report.tcl
source $flow_dir/common/closure.tcl

# ------------------------------------------------------------------------------
# Finish settings
# ------------------------------------------------------------------------------

set filler_cells        {FILLER FILLERxp5}
set extraction_rules    $platform_dir/rcx_patterns.rules

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

load_fast_corner
# A configuration may finish from a later stage than routing (finish_start).
load_stage [expr {[info exists finish_start] ? $finish_start : "route"}]
read_built_constraints

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Every row is filled, each gap with fillers of its neighbours' Vt; the
# fillers join the supplies by the grid's global connections.
set filler_masters {}
foreach vt $vt_list {
    foreach cell $filler_cells {
        lappend filler_masters ${cell}_ASAP7_75t_[dict get $vt_tag $vt]
    }
}
filler_placement $filler_masters
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Final checks
# ------------------------------------------------------------------------------

detailed_route -check_only -output_drc $results_dir/reports/final_drc.rpt
set router_markers [marker_count $results_dir/reports/final_drc.rpt]
set antenna_faults [check_antennas -report_file $results_dir/reports/final_antennas.rpt]

# ------------------------------------------------------------------------------
# Database, netlist and stream
# ------------------------------------------------------------------------------

save_stage final

# The netlist leaves out the taps and fillers, which hold no logic.
write_verilog -remove_cells [concat [list $tap_master] $filler_masters] $results_dir/final.v

# The slices' layouts go into the stream beside the cells'.
set block_layouts [list $slice_dir/final.gds]

# The stream writer is the router's own; a run without one fails here.
if {[env_or WRITE_GDS_TCL ""] eq ""} {
    error "no stream writer given (WRITE_GDS_TCL)"
}
run_hook WRITE_GDS_TCL

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $extraction_rules
write_spef $results_dir/final.spef
read_spef $results_dir/final.spef

report_stage final
report_clock_skew -digits 1 >> $results_dir/reports/final.rpt

write_stage_summary final [list router_markers $router_markers antenna_faults $antenna_faults]
