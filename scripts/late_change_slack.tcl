# ==============================================================================
# late_change_slack.tcl
# Setup slack kept for the B1 logic on a routed level
# ==============================================================================

source [file join [file dirname [info script]] timing_setup.tcl]

set level          [env_or LEVEL         fdg_slice]
set liberty_files  [env_or LIBERTY_FILES ""]
set netlist        [env_or NETLIST       build/fdg_slice/pnr/final.v]
set spef           [env_or SPEF          build/signoff/fdg_slice/parasitics/SS.spef]
set sdc_file       [env_or SDC_FILE      constraints/fdg_slice/func.sdc]
set report_file    [env_or REPORT        build/fdg_slice/checks/late_change.rpt]
set reserve        [env_or RESERVE_PS    0]

if {![llength $liberty_files]} {
    fail "LIBERTY_FILES names no Liberty"
}
require_files [concat $liberty_files $netlist $spef $sdc_file]
file mkdir [file dirname $report_file]
file delete -force $report_file

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_cell_views $liberty_files [file dirname $report_file]/late_change_views
read_verilog $netlist
link_design $level
read_spef $spef

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# ------------------------------------------------------------------------------
# Path groups
# ------------------------------------------------------------------------------

# B1 logic: every spare cell output that drives a load. The visit strobe
# gate is the one spare gate whose loads are not spare cells and reach more
# than one register, and which drives no other such gate: a gate that
# drives a port buffer reaches only the port, and the strobe's inverter,
# whose scan link reaches the chain, drives the visit strobe gate.
set spare_outputs {}
set visit_gates   {}
foreach pin [get_pins -hierarchical spare_*/Y] {
    set loads [lsearch -all -inline -not [get_fanout -from $pin -flat -pin_levels 1] $pin]
    if {![llength $loads]} {
        continue
    }
    lappend spare_outputs $pin
    set ends [get_fanout -from $pin -flat -endpoints_only]
    if {[llength [lsearch -all -inline -not [lmap load $loads {get_full_name $load}] spare_*]] &&
        [llength [lsearch -all -inline [lmap end $ends {get_full_name $end}] */*]] > 1} {
        lappend visit_gates $pin
    }
}
proc pin_cell {pin} {
    return [regsub {/[^/]*$} [get_full_name $pin] {}]
}
set visit_cells [lmap pin $visit_gates {pin_cell $pin}]
set visit_gates [lmap pin $visit_gates {
    set drives_gate 0
    foreach load [get_fanout -from $pin -flat -pin_levels 1] {
        if {$load ne $pin && [pin_cell $load] in $visit_cells} {
            set drives_gate 1
        }
    }
    expr {$drives_gate ? [continue] : $pin}
}]
set b1 [expr {[llength $spare_outputs] > 0}]

proc register_cells {pattern} {
    set cells {}
    foreach cell [all_registers -cells] {
        if {[string match $pattern [get_full_name $cell]]} {
            lappend cells $cell
        }
    }
    return $cells
}

# The slice's bank grant ends at the address and enable pins of every bank.
# Its visit strobe starts at the strobe register in A0, and passes the
# strobe gate in B1. The top's B1 paths end at STATUS bits 15:8 of the read
# data register.
set groups {}
if {$level eq "fdg_slice"} {
    set grant_ends {}
    foreach bank [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] {
        foreach pattern {ce_in we_in addr_in*} {
            lappend grant_ends {*}[get_pins -of_objects $bank -filter "lib_pin_name =~ $pattern"]
        }
    }
    if {[llength $grant_ends] != 5 * 10} {
        fail "found [llength $grant_ends] bank grant pins, expected 50"
    }
    lappend groups grant [list -to $grant_ends]
    if {$b1} {
        if {[llength $visit_gates] != 1} {
            fail "found [llength $visit_gates] spare gates that drive the visit strobe's loads"
        }
        lappend groups visit [list -through $visit_gates]
    } else {
        set strobe [register_cells u_visit_control?strobe*]
        if {[llength $strobe] != 1} {
            fail "found [llength $strobe] visit strobe registers"
        }
        lappend groups visit [list -from $strobe]
    }
} else {
    set read_data {}
    foreach cell [register_cells u_apb_bridge?core_read_data*] {
        if {[regexp {core_read_data\\?\[(\d+)\\?\]} [get_full_name $cell] -> bit] && $bit >= 8 && $bit <= 15} {
            lappend read_data [get_pins -of_objects $cell -filter "lib_pin_name == D"]
        }
    }
    if {[llength $read_data] != 8} {
        fail "found [llength $read_data] registers of STATUS bits 15:8"
    }
    lappend groups status [list -to $read_data]
}

proc worst {args} {
    set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        return none
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

set channel [open $report_file w]
set summary {}
set slacks  [dict create]
foreach {name arguments} $groups {
    dict set slacks $name [worst {*}$arguments]
}
dict set slacks spare [expr {$b1 ? [worst -through $spare_outputs] : "none"}]
dict for {name slack} $slacks {
    puts $channel "late_change ${name}_ps $slack"
    append summary " ${name}_ps $slack"
}
set worst_slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $channel "late_change worst_ps $worst_slack spare_outputs [llength $spare_outputs]"
close $channel
foreach {name arguments} $groups {
    report_checks {*}$arguments -path_delay max -format full -fields {fanout cap slew} -digits 1 >> $report_file
}
if {$b1} {
    report_checks -through $spare_outputs -path_delay max -format full -fields {fanout cap slew} -digits 1 >> $report_file
}
puts "late_change$summary worst_ps $worst_slack"

# A0 keeps the reserve on each group, and B1 keeps every group at or above
# zero.
set status 0
foreach {name slack} $slacks {
    set bar [expr {$b1 ? 0 : $reserve}]
    if {$name eq "spare" && !$b1} {
        continue
    }
    if {$slack eq "none" || $slack < $bar} {
        puts "late_change FAIL $name slack $slack ps, bar $bar ps"
        set status 1
    }
}
if {$status == 0} {
    puts "late_change PASS"
}
exit $status
