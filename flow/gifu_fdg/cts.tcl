# ==============================================================================
# cts.tcl
# Top clock trees and repair after the trees
# ==============================================================================

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/report.tcl
source $flow_dir/common/closure.tcl
source $flow_dir/common/spares.tcl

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

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

load_fast_corner
load_stage place
read_constraints
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $clock_rc_layer

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Cells that the settings give another master of the same function and
# footprint (swap_cells: instance, master), such as a faster Vt of a clock
# gate, which no repair may change. A0 sets none.
if {[info exists swap_cells]} {
    foreach {name master} $swap_cells {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            error "no instance $name to swap"
        }
        $inst swapMaster [[ord::get_db] findMaster $master]
        puts "cells: $name now $master"
    }
}

clock_tree_synthesis \
    -buf_list  $clock_buffers \
    -root_buf  $clock_root_buffer \
    -max_skew  $clock_max_skew \
    -max_slew  $clock_max_slew \
    -sink_clustering_size $clock_leaf_sinks

# Spare flops onto functional leaves
merge_spare_leaves $spare_prefix $spare_clock_port $clock_buffers

# A configuration may clock the slices later than the tree's balance on
# their views' latency, by one more buffer (slice_clock_buffer) beside the
# tree's buffer that drives each slice's clock pin. A0 sets none.
if {[info exists slice_clock_buffer]} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $slice_master"] -filter "lib_pin_name == core_clk"] {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        lassign [iterm_centre [$block findITerm [get_full_name $driver]]] x y
        set buffer [insert_buffer -buffer_cell $slice_clock_buffer -load_pins $pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name slice_clock -net_name slice_clock]
        $buffer setDoNotTouch 1
        puts "clock: [get_full_name $pin] through [$buffer getName]"
    }
}

# ------------------------------------------------------------------------------
# Repair after the trees
# ------------------------------------------------------------------------------

read_built_constraints
run_hook PRE_REPAIR_TCL
estimate_parasitics -placement

# Hold is left to the repair on the extracted routes. Repaired on the
# placement's estimate, it padded the refill inputs some 70 ps beyond what
# the routes needed, out of the setup that their budget leaves.
repair_design_unheld [list $scan_enable_port 0]
repair_timing -setup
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
