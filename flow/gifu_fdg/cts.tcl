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
set slice_clock_pin     core_clk
set slice_clock_delay   {BUFx2_ASAP7_75t_R 2}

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
# Slice clock delay
# ------------------------------------------------------------------------------

# The tree meets each slice's pin ahead of the top's registers by the slice's
# latency at the slow corner. The slices' trees are all cells and quicken
# more at the fast corner than the top's long branches, so there the slices
# clocked some 40 ps ahead of the top, and hold on the paths out of them took
# about 4,000 delay cells. A short chain of buffers at each slice's clock pin,
# kept out of the repairs, holds the slices back by about 100 ps at the slow
# corner, where the top's paths into them had 170 ps to spare, and 40 ps at
# the fast one.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign $slice_clock_delay delay_cell delay_count
foreach slice [get_cells -filter "ref_name == $slice_master"] {
    set name [get_full_name $slice]
    set box  [[[$block findInst $name] findITerm $slice_clock_pin] getBBox]
    set x    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y    [expr {double([$box yMin]) / $dbu - 1.0}]
    for {set index 0} {$index < $delay_count} {incr index} {
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $name/$slice_clock_pin] \
            -location [list $x $y] -buffer_name slice_clock_delay -net_name slice_clock_delay
    }
}
set_dont_touch [get_cells slice_clock_delay*]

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
