# ==============================================================================
# cts.tcl
# Slice clock tree, repair after the tree and hold
# ==============================================================================

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/report.tcl
source $flow_dir/common/closure.tcl
source $flow_dir/common/spares.tcl

# ------------------------------------------------------------------------------
# Tree settings
# ------------------------------------------------------------------------------

# Times in ps. Sign-off allows 60 ps of slew at the clock pins at the
# typical corner, only some 7% faster than the slow one here. Leaves of 16
# sinks at a 45 ps aim keep the slowest pin under 50 ps at the slow corner;
# larger leaves ran to 79 ps on their wires.
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer   BUFx16f_ASAP7_75t_L
set clock_max_skew      25
set clock_max_slew      45
set clock_leaf_sinks    16
set bank_clock_pin      clk
set bank_clock_buffer   BUFx8_ASAP7_75t_L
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
# Clock tree
# ------------------------------------------------------------------------------

set detached_banks [detach_bank_clocks $bank_master $bank_clock_pin]

clock_tree_synthesis \
    -buf_list  $clock_buffers \
    -root_buf  $clock_root_buffer \
    -max_skew  $clock_max_skew \
    -max_slew  $clock_max_slew \
    -sink_clustering_size $clock_leaf_sinks

attach_bank_clocks $detached_banks $bank_clock_buffer

# Spare flops onto functional leaves
merge_spare_leaves $spare_prefix $spare_clock_port $clock_buffers

# ------------------------------------------------------------------------------
# Repair after the tree
# ------------------------------------------------------------------------------

# The port budgets count from the registers' mean arrival, so the
# constraints are read again over the built tree.
read_built_constraints
estimate_parasitics -placement

# The late-change reserve on the grant and the visit strobe holds through
# the repairs, as in placement, and is taken back before the reports.
find_late_change_paths
run_hook PRE_REPAIR_TCL

repair_design_unheld [list $scan_enable_port 0]
repair_timing -setup
repair_hold
detailed_placement
check_placement -verbose

run_hook PRE_REPORT_TCL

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
