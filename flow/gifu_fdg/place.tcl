# ==============================================================================
# place.tcl
# Top global placement, repair and legalization
# ==============================================================================

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/report.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/spares.tcl
source $flow_dir/common/closure.tcl

# ------------------------------------------------------------------------------
# Bare ports
# ------------------------------------------------------------------------------

# Whether a port's net reaches logic with no buffer between: an input's
# loads, an output's driver. Unconnected and tied ports are left.
proc bare_port {port} {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} {
        return 0
    }
    set direction [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
    set pins [get_pins -quiet -of_objects $net -filter "direction == $direction"]
    if {[llength $pins] == 0} {
        return 0
    }
    foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        if {[string match TIE* [get_property $cell ref_name]]} {
            return 0
        }
        if {![get_property $cell is_buffer]} {
            return 1
        }
    }
    return 0
}

# One buffer on each bare port but the clocks, placed on the core's edge by
# its pin, for the legalizer to take into the nearest row.
proc buffer_bare_ports {buffer_master} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set clock_sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_sources [get_full_name $source]
        }
    }
    set buffered 0
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name in $clock_sources || ![bare_port $port]} {
            continue
        }
        set box [[$block findBTerm $name] getBBox]
        set x   [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
        set y   [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
        insert_buffer -buffer_cell $buffer_master -net [get_nets -of_objects $port] \
            -location [list $x $y] -buffer_name port_buffer -net_name port_net
        incr buffered
    }
    puts "ports: $buffered buffered"

    # The timing repairs would take buffers out again where they gain
    # nothing; the port buffers stay.
    foreach inst [$block getInsts] {
        if {[string match port_buffer* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
}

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
    $spare_clock_port $scan_enable_port $spare_bare_flops

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Each chain runs through its flops in the order of their global places.
stitch_scan_chains $scan_chains $scan_flop_pattern $first_stage_pattern $scan_band $scan_buffer_master

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Every port that switches meets a buffer first, scan ports included, so they
# go in once the chains have taken their ports. A north output's buffer
# stands by its pin, in the north rows above its slice.
buffer_bare_ports $port_buffer

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------

# A fanout limit shapes the scan enable's tree: the slew limit alone left a
# branch of 70 pins.
set_max_fanout $max_fanout [current_design]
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

set summary [open $results_dir/reports/place.summary w]
puts $summary [format "worst_slack_ps      %.1f" [worst_slack -max]]
puts $summary [format "wns_ps              %.1f" [worst_negative_slack -max]]
puts $summary [format "tns_ps              %.1f" [total_negative_slack -max]]
close $summary

# Equivalence reads the placed netlist without the taps, which have no logic.
write_verilog -remove_cells [list $tap_master] $results_dir/place.v
save_stage place
