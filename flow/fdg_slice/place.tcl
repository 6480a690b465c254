# ==============================================================================
# place.tcl
# Slice global placement, repair and legalization
# ==============================================================================

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/report.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/spares.tcl
source $flow_dir/common/closure.tcl

load_stage floorplan
read_constraints
set_dont_use $dont_use_cells

# The grant ends at the bank's address and enable pins, and the visit strobe
# starts at its register; both keep room for the late-change logic.
set bank_cells [get_cells -hierarchical -filter "ref_name == $bank_master"]
set grant_ends {}
foreach pin [get_pins -of_objects $bank_cells] {
    foreach pattern $grant_pins {
        if {[string match $pattern [get_property $pin lib_pin_name]]} {
            lappend grant_ends $pin
        }
    }
}
set visit_registers [lmap cell [all_registers -cells] {
    expr {[string match $visit_pattern [get_full_name $cell]] ? $cell : [continue]}}]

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

# A level whose settings ask for it caps the fanout of every net, so that
# the scan enable's tree keeps its buffers at the floorplan check's 64.
if {[info exists scan_enable_fanout]} {
    set_max_fanout $scan_enable_fanout [current_design]
}

estimate_parasitics -placement
repair_design_unheld [list $scan_enable_port 0]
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

set grant_report $results_dir/reports/place_grant.rpt
report_checks -to $grant_ends -path_delay max -format full -fields {fanout cap slew} \
    -digits 1 > $grant_report
report_checks -from $visit_registers -path_delay max -format full -fields {fanout cap slew} \
    -digits 1 >> $grant_report

set summary [open $results_dir/reports/place.summary w]
puts $summary [format "worst_slack_ps      %.1f" [worst_slack -max]]
puts $summary [format "wns_ps              %.1f" [worst_negative_slack -max]]
puts $summary [format "tns_ps              %.1f" [total_negative_slack -max]]
puts $summary [format "grant_slack_ps      %s" [worst_slack_to $grant_ends]]
puts $summary [format "visit_slack_ps      %s" [worst_slack_from $visit_registers]]
close $summary

# Equivalence reads the placed netlist without the taps, which have no logic.
write_verilog -remove_cells [list $tap_master] $results_dir/place.v
save_stage place
