#!/usr/bin/env tclsh
# ==============================================================================
# check_vt_share.tcl
# SLVT share of the standard cells in a layout
# ==============================================================================

# Usage: tclsh scripts/check_vt_share.tcl DEF_OR_NETLIST LIMIT_PERCENT

if {[llength $argv] != 2} {
    puts stderr "usage: check_vt_share.tcl DEF_OR_NETLIST LIMIT_PERCENT"
    exit 2
}
lassign $argv layout_file limit

if {![file readable $layout_file]} {
    puts stderr "vt: cannot read $layout_file"
    exit 1
}

# Masters of the placed instances: a DEF's components, or a netlist's cells
set masters {}
set section ""
set channel [open $layout_file r]
while {[gets $channel line] >= 0} {
    if {[regexp {^COMPONENTS\s} $line]} {
        set section components
    } elseif {[regexp {^END COMPONENTS} $line]} {
        set section ""
    } elseif {$section eq "components"} {
        if {[regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
            lappend masters $master
        }
    } elseif {[regexp {^\s*(\w+_ASAP7_75t_\w+)\s} $line -> master]} {
        lappend masters $master
    }
}
close $channel

# Taps, fillers and decaps hold no logic and are left out of the count.
set counts [dict create R 0 L 0 SL 0]
foreach master $masters {
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    dict incr counts $vt
}

set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$total == 0} {
    puts stderr "vt: no standard cells in $layout_file"
    exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]

puts [format "%-8s %8s %8s" Vt Cells Share]
foreach {vt name} {L LVT R RVT SL SLVT} {
    puts [format "%-8s %8d %7.2f%%" $name [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $total}]]
}
puts [format "%-8s %8d" total $total]

if {$share > $limit} {
    puts [format "vt: FAIL, SLVT share %.2f%% over the limit of %s%%" $share $limit]
    exit 1
}
puts [format "vt: PASS, SLVT share %.2f%% within the limit of %s%%" $share $limit]
