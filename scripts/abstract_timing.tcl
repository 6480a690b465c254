# ==============================================================================
# abstract_timing.tcl
# Top timed on the slice views, against flat timing
# ==============================================================================

source [file join [file dirname [info script]] timing_setup.tcl]

# ------------------------------------------------------------------------------
# Run settings
# ------------------------------------------------------------------------------

# VIEW is abstract (the slices by their Liberty) or flat (their netlist and
# parasitics, copy by copy). A flat run compares its boundary slack with the
# abstract run's table of the same corner and mode.
set view           [env_or VIEW          abstract]
set corner         [env_or CORNER        SS]
set mode           [env_or MODE          func]
set liberty_files  [env_or LIBERTY_FILES ""]
set slice_liberty  [env_or SLICE_LIBERTY ""]
set slice_netlist  [env_or SLICE_NETLIST build/fdg_slice/pnr/final.v]
set slice_spef     [env_or SLICE_SPEF    build/signoff/fdg_slice/parasitics/$corner.spef]
set top_netlist    [env_or TOP_NETLIST   build/gifu_fdg/pnr/final.v]
set top_spef       [env_or TOP_SPEF      build/signoff/gifu_fdg/parasitics/$corner.spef]
set sdc_file       [env_or SDC_FILE      constraints/gifu_fdg/$mode.sdc]
set report_dir     [env_or REPORT_DIR    build/gifu_fdg/checks/abstract]
set slice_derate   [env_or SLICE_DERATE  ""]
set run_name       ${view}_${mode}_$corner
set abstract_table $report_dir/abstract_${mode}_${corner}_boundary.tsv
set start_time     [clock seconds]

file mkdir $report_dir
file delete $report_dir/$run_name.rpt $report_dir/${run_name}_boundary.tsv

if {$view ni {abstract flat}} {
    fail "VIEW is abstract or flat, not $view"
}
if {![llength $liberty_files]} {
    fail "LIBERTY_FILES names no Liberty for corner $corner"
}
set inputs [concat $liberty_files $top_netlist $top_spef $sdc_file]
if {$view eq "abstract"} {
    lappend inputs $slice_liberty
} else {
    lappend inputs $slice_netlist $slice_spef $abstract_table
}
require_files $inputs

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set gate_arcs [read_cell_views $liberty_files $report_dir/${run_name}_views]
if {$view eq "abstract"} {
    read_liberty $slice_liberty
} else {
    read_verilog $slice_netlist
}
read_verilog $top_netlist
link_design gifu_fdg

set slices [lsort -dictionary [lmap cell [get_cells * -filter "ref_name == fdg_slice"] {get_full_name $cell}]]
if {![llength $slices]} {
    fail "no fdg_slice instance in $top_netlist"
}

proc read_parasitics {} {
    read_spef $::top_spef
    if {$::view eq "flat"} {
        foreach slice $::slices {
            read_spef -path $slice $::slice_spef
        }
    }
}
read_parasitics

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc_file

# Flat, the banks take twice the derate of the cells, as in the slice's own
# constraints. In the abstract the slice views already hold the slice's
# derates, and the top's derates apply to their arcs once more unless
# SLICE_DERATE sets the slice's own.
if {$view eq "flat"} {
    set banks [get_lib_cells */fakeram_256x64]
    set_timing_derate -early -cell_delay 0.90 $banks
    set_timing_derate -late  -cell_delay 1.10 $banks
} elseif {$slice_derate ne ""} {
    set slice_cells [get_lib_cells */fdg_slice]
    set_timing_derate -early -cell_delay $slice_derate $slice_cells
    set_timing_derate -late  -cell_delay $slice_derate $slice_cells
}

set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Port loads and drivers are timed only once the parasitics are read again.
# Read again before any timing update, the slices' files gave their nets
# far too much load (155 ps for an INVx1 that takes 85), so the timing is
# updated in between, as the flow's constraints do when they measure the
# tree.
sta::worst_slack_cmd max
read_parasitics

# ------------------------------------------------------------------------------
# Boundary slack
# ------------------------------------------------------------------------------

# Each slice pin's top net is timed at its pins outside the slices, which
# both views share: the driver of a net into a slice, the loads of a net out
# of one. Clock, scan enable and slice-to-slice nets are left out.
proc outside_slices {name} {
    return [expr {[lindex [split $name /] 0] ni $::slices}]
}

set boundary [dict create]
set skipped 0
foreach slice $slices {
    foreach pin [get_pins $slice/*] {
        set port [lindex [split [get_full_name $pin] /] end]
        if {$port in {core_clk scan_en}} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} {
            continue
        }
        set direction [get_property $pin direction]
        set found 0
        foreach other [get_pins -quiet -of_objects $net] {
            set name [get_full_name $other]
            if {![outside_slices $name]} {
                continue
            }
            set other_direction [get_property $other direction]
            if {($direction eq "input" && $other_direction eq "output") ||
                ($direction eq "output" && $other_direction eq "input")} {
                dict set boundary $name [expr {$direction eq "input" ? "into" : "out"}]
                set found 1
            }
        }
        if {!$found} {
            incr skipped
        }
    }
}

proc pin_or_port {name} {
    set object [get_pins -quiet $name]
    if {![llength $object]} {
        set object [get_ports -quiet $name]
    }
    if {![llength $object]} {
        fail "a path names $name, which is not in the design"
    }
    return $object
}

proc slack_text {pin property} {
    set slack [get_property $pin $property]
    if {$slack eq "" || abs($slack) > 1e20} {
        return -
    }
    return [format %.2f $slack]
}

set table {}
foreach name [lsort -dictionary [dict keys $boundary]] {
    set pin [get_pins $name]
    lappend table [list $name [dict get $boundary $name] [slack_text $pin slack_max] [slack_text $pin slack_min]]
}
set channel [open $report_dir/${run_name}_boundary.tsv w]
foreach row $table {
    puts $channel [join $row \t]
}
close $channel

# ------------------------------------------------------------------------------
# Slack by where paths run
# ------------------------------------------------------------------------------

# As in flat timing: top alone, or across the boundary. The abstract has no
# path inside a slice, and a flat run leaves this count to flat timing.
proc region {name} {
    set head [lindex [split $name /] 0]
    if {$head in $::slices} {
        return $head
    }
    return top
}

set kinds {top crossing}
set slacks [dict create]
set worst_paths [dict create]
if {$view eq "abstract"} {
    foreach side {max min} {
        foreach kind $kinds {
            dict set slacks [list $side $kind] {}
        }
        foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
            set end   [get_full_name [$path_end pin]]
            set start [get_full_name [get_property $path_end startpoint]]
            set kind  [expr {[region $start] eq "top" && [region $end] eq "top" ? "top" : "crossing"}]
            set slack [sta::time_sta_ui [$path_end slack]]
            dict lappend slacks [list $side $kind] $slack
            set key [list $side $kind]
            if {![dict exists $worst_paths $key] || $slack < [lindex [dict get $worst_paths $key] 0]} {
                dict set worst_paths $key [list $slack $start $end]
            }
        }
    }
}

proc worst_of {values} {
    if {![llength $values]} {
        return -
    }
    return [format %+.1f [tcl::mathfunc::min {*}$values]]
}

# ------------------------------------------------------------------------------
# Comparison with the abstract
# ------------------------------------------------------------------------------

# {count largest_above largest_below mean} of abstract minus flat, in ps, on
# pins that both time, for setup (column 2) or hold (column 3)
set comparison {}
if {$view eq "flat"} {
    set channel [open $abstract_table]
    set abstract [dict create]
    foreach line [split [string trim [read $channel]] \n] {
        dict set abstract [lindex $line 0] [lrange $line 1 end]
    }
    close $channel

    foreach side {setup hold} column {2 3} {
        set differences {}
        set worst_pin {}
        foreach row $table {
            set name [lindex $row 0]
            if {![dict exists $abstract $name]} {
                continue
            }
            set flat_value     [lindex $row $column]
            set abstract_value [lindex [dict get $abstract $name] [expr {$column - 1}]]
            if {$flat_value eq "-" || $abstract_value eq "-"} {
                continue
            }
            lappend differences [list [expr {$abstract_value - $flat_value}] $name [dict get $boundary $name] \
                                     $abstract_value $flat_value]
        }
        if {![llength $differences]} {
            fail "no boundary pin is timed in both views for $side"
        }
        set values [lmap entry $differences {lindex $entry 0}]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set sorted [lsort -real -index 0 $differences]
        dict set comparison $side [list [llength $values] [lindex $sorted end] [lindex $sorted 0] $mean]
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report_file $report_dir/$run_name.rpt
set report [open $report_file w]
puts $report "Timing of gifu_fdg on the slice's [expr {$view eq "flat" ? "netlist" : "views"}], corner $corner, mode $mode"
puts $report ""
puts $report "Inputs"
foreach {label file} [list "top netlist" $top_netlist "top parasitics" $top_spef "constraints" $sdc_file] {
    puts $report [format "  %-18s %s" $label $file]
}
if {$view eq "abstract"} {
    puts $report [format "  %-18s %s" "slice view" $slice_liberty]
    puts $report [format "  %-18s %s" "slice derate" [expr {$slice_derate eq "" ? "the top's" : $slice_derate}]]
} else {
    puts $report [format "  %-18s %s" "slice netlist" $slice_netlist]
    puts $report [format "  %-18s %s" "slice parasitics" $slice_spef]
}
puts $report "  clock gate arcs    $gate_arcs read without their condition"

puts $report ""
puts $report "Port budget references"
set channel [open $sdc_file]
foreach line [split [read $channel] \n] {
    if {[regexp {^# Port budgets from (.*)$} $line -> reference]} {
        puts $report "  $reference"
    }
}
close $channel

puts $report ""
puts $report "Boundary pins timed: [llength $table] ([llength [lsearch -all -index 1 $table into]] into the slices),\
              slice pins without a top pin: $skipped"

if {$view eq "abstract"} {
    puts $report ""
    puts $report "Slack by path kind (ps), each endpoint by its worst path"
    puts $report [format "  %-9s %9s %10s %9s %10s" kind endpoints setup_wns endpoints hold_wns]
    foreach kind $kinds {
        set setup [dict get $slacks [list max $kind]]
        set hold  [dict get $slacks [list min $kind]]
        puts $report [format "  %-9s %9d %10s %9d %10s" $kind [llength $setup] [worst_of $setup] [llength $hold] [worst_of $hold]]
    }
} else {
    puts $report ""
    puts $report "Boundary slack, abstract minus flat (ps), on pins timed in both"
    puts $report [format "  %-6s %6s %8s %8s  %s" side pins largest smallest mean]
    dict for {side entry} $comparison {
        lassign $entry count above below mean
        puts $report [format "  %-6s %6d %+8.1f %+8.1f  %+.1f" $side $count [lindex $above 0] [lindex $below 0] $mean]
    }
    dict for {side entry} $comparison {
        lassign $entry count above below mean
        foreach {label item} [list "most optimistic" $above "most pessimistic" $below] {
            lassign $item difference name direction abstract_value flat_value
            puts $report [format "  %s %s, %s (%s): abstract %s, flat %s" $side $label $name $direction \
                              $abstract_value $flat_value]
        }
    }
}

puts $report ""
puts $report "Worst boundary pins (ps)"
foreach column {2 3} side {setup hold} {
    set timed [lsearch -all -inline -not -index $column $table -]
    foreach row [lrange [lsort -real -index $column $timed] 0 4] {
        puts $report [format "  %-5s %-7s %-4s %s" $side [lindex $row $column] [lindex $row 1] [lindex $row 0]]
    }
}
close $report

if {$view eq "abstract"} {
    foreach side {max min} {
        set key [list $side crossing]
        if {![dict exists $worst_paths $key]} {
            continue
        }
        lassign [dict get $worst_paths $key] slack start end
        set report [open $report_file a]
        puts $report "\nWorst [expr {$side eq "max" ? "setup" : "hold"}] path, crossing"
        close $report
        report_checks -path_delay $side -from [pin_or_port $start] -to [pin_or_port $end] \
            -format full_clock_expanded -fields {slew cap} -digits 2 >> $report_file
    }
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

set seconds [expr {[clock seconds] - $start_time}]
if {$view eq "abstract"} {
    set all_setup [concat {*}[lmap kind $kinds {dict get $slacks [list max $kind]}]]
    set all_hold  [concat {*}[lmap kind $kinds {dict get $slacks [list min $kind]}]]
    puts [format "abstract %s %s setup_wns %s ps hold_wns %s ps crossing setup %s hold %s boundary %d time %d s" \
              $corner $mode [worst_of $all_setup] [worst_of $all_hold] \
              [worst_of [dict get $slacks {max crossing}]] [worst_of [dict get $slacks {min crossing}]] \
              [llength $table] $seconds]
} else {
    set words {}
    dict for {side entry} $comparison {
        lassign $entry count above below mean
        lappend words [format "%s %d pins %+.1f..%+.1f mean %+.1f" $side $count [lindex $below 0] [lindex $above 0] $mean]
    }
    puts "flat $corner $mode boundary, abstract minus flat: [join $words {, }] time $seconds s"
}
