# ==============================================================================
# floorplan_utils.tcl
# Grid snapping and pin spreading for both levels
# ==============================================================================

# Nearest value to target on the rows (origin, row pitch) and on a track
# pitch from the die origin.
proc row_and_track_grid {target origin row_pitch track_pitch} {
    set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
    set org   [expr {round($origin * $dbu)}]
    set row   [expr {round($row_pitch * $dbu)}]
    set track [expr {round($track_pitch * $dbu)}]
    set start [expr {round(($target - $origin) * $dbu / $row)}]
    for {set step 0} {$step < 1000} {incr step} {
        foreach k [list [expr {$start + $step}] [expr {$start - $step}]] {
            set y [expr {$org + $k * $row}]
            if {$y % $track == 0} {
                return [expr {double($y) / $dbu}]
            }
        }
    }
    error "no common grid point near $target"
}

# Bits of several buses in one row, each bus spread over the whole row, so
# that bit i of every bus lands near the same fraction of the row.
proc order_by_bus_position {names} {
    set widths [dict create]
    foreach name $names {
        regexp {^([^\[]+)} $name -> bus
        dict incr widths $bus
    }
    set keyed {}
    foreach name $names {
        regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> bus bit
        if {$bit eq ""} {
            set bit 0
        }
        lappend keyed [list [expr {($bit + 0.5) / [dict get $widths $bus]}] $name]
    }
    return [lmap pair [lsort -real -index 0 $keyed] {lindex $pair 1}]
}

# Fixed pins on a north or south edge, evenly spaced from x_low to x_high;
# place_pin moves each onto the nearest free track of its layer.
proc spread_pins {names layer x_low x_high edge_y} {
    set count [llength $names]
    set step  [expr {($x_high - $x_low) / max($count, 1)}]
    set index 0
    foreach name $names {
        set x [expr {$x_low + ($index + 0.5) * $step}]
        place_pin -pin_name $name -layer $layer -location [list $x $edge_y] -force_to_die_boundary
        incr index
    }
}
