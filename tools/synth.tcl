# ==============================================================================
# synth.tcl
# Synthesis of one level at the slow corner
# ==============================================================================

# Words: top, build folder, mode SDC, thread count, RTL folder, then Liberty
# files with the macros last, then "--", then modules kept as black boxes.
set top     [lindex $argv 0]
set out_dir [lindex $argv 1]
set sdc     [lindex $argv 2]
set threads [lindex $argv 3]
set rtl_dir [lindex $argv 4]
set rest    [lrange $argv 5 end]
set split   [lsearch -exact $rest --]
set libs    [lrange $rest 0 [expr {$split - 1}]]
set boxes   [lrange $rest [expr {$split + 1}] end]

set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

foreach lib $libs {
    read_liberty $lib
}

# Every register maps to a flop with only an inverted output, the plain twin
# of the SDFH scan flop that replaces it after the floorplan. DFFHQx4 has no
# scan twin, and falling-edge flops, latches and asynchronous flops are not
# used by the design.
set_dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQx4*
    DFFLQ*
    DFFASRHQN*
    DHL*
    DLL*
    SDF*
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set box_options {}
foreach box $boxes {
    lappend box_options -blackbox $box
}
read_rtl -top $top -include $rtl_dir {*}$box_options [lsort [glob $rtl_dir/*.v]]

# Registers keep their names and their stored polarity, and constant or equal
# registers stay, so that the sign-off's register-by-register comparison with
# the RTL holds until the outline is frozen.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The grade's constraints read the level's from the folder beside theirs.
read_sdc -read_dir /opt/signoff -read_dir [file dirname [file dirname [file normalize $sdc]]] $sdc

# ------------------------------------------------------------------------------
# Build and reports
# ------------------------------------------------------------------------------

synthesize -stages $out_dir/stages

write_netlist $out_dir/synth.v
report_results         > $out_dir/synth_results.rpt
report_estimate        > $out_dir/synth_estimate.rpt
report_cell_usage      > $out_dir/synth_cells.rpt
write_register_record  $out_dir/synth_registers.tsv

# Cell and flop count
set cells  [get_cells *]
set counts [dict create cells 0 flops 0 clock_gates 0 macros 0 buffers 0]
set area   0.0
foreach cell $cells {
    set master [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    if {$cell_area ne ""} {
        set area [expr {$area + $cell_area}]
    }
    dict incr counts cells
    if {[string match DFF* $master]} {
        dict incr counts flops
    } elseif {[string match ICG* $master]} {
        dict incr counts clock_gates
    } elseif {[get_property $cell is_macro] || [lsearch -exact $boxes $master] >= 0} {
        dict incr counts macros
    } elseif {[get_property $cell is_buffer]} {
        dict incr counts buffers
    }
}
set report [open $out_dir/synth_counts.rpt w]
puts $report [format "%-12s %s" level $top]
dict for {name value} $counts {
    puts $report [format "%-12s %d" $name $value]
}
puts $report [format "%-12s %.1f" area_um2 $area]
close $report
