# ==============================================================================
# cts.tcl
# Top clock trees, repair after the trees and hold
# ==============================================================================

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/report.tcl
source $flow_dir/common/closure.tcl

# ------------------------------------------------------------------------------
# Tree settings
# ------------------------------------------------------------------------------

# Times in ps, as in the slice. The slices' views carry their own trees'
# latency, by which the builder clocks their pins ahead of the top's
# registers.
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer   BUFx16f_ASAP7_75t_L
set clock_max_skew      25
set clock_max_slew      45
set clock_leaf_sinks    16
set port_buffer         BUFx2_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

load_fast_corner
load_stage place
read_constraints
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $clock_rc_layer

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

buffer_bare_inputs $port_buffer [list $scan_enable_port]

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

clock_tree_synthesis \
    -buf_list  $clock_buffers \
    -root_buf  $clock_root_buffer \
    -max_skew  $clock_max_skew \
    -max_slew  $clock_max_slew \
    -sink_clustering_size $clock_leaf_sinks

# ------------------------------------------------------------------------------
# Repair after the trees
# ------------------------------------------------------------------------------

read_built_constraints
run_hook PRE_REPAIR_TCL
estimate_parasitics -placement

repair_design
repair_timing -setup
repair_hold
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_stage cts
report_clock_skew -digits 1 >> $results_dir/reports/cts.rpt
report_clock_latency -digits 1 >> $results_dir/reports/cts.rpt
report_cts -out_file $results_dir/reports/cts_tree.rpt

write_stage_summary cts

save_stage cts
