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

# Widest part of the span from low to high that none of the taken
# intervals covers.
proc widest_free_span {low high taken} {
    set spans [list [list $low $high]]
    foreach interval $taken {
        lassign $interval taken_low taken_high
        set pieces {}
        foreach span $spans {
            lassign $span span_low span_high
            if {$taken_high <= $span_low || $taken_low >= $span_high} {
                lappend pieces $span
                continue
            }
            if {$taken_low > $span_low} {
                lappend pieces [list $span_low $taken_low]
            }
            if {$taken_high < $span_high} {
                lappend pieces [list $taken_high $span_high]
            }
        }
        set spans $pieces
    }
    set widest {}
    foreach span $spans {
        if {$widest eq "" || [lindex $span 1] - [lindex $span 0] > [lindex $widest 1] - [lindex $widest 0]} {
            set widest $span
        }
    }
    return $widest
}

# Standard cells whose names start with one of the module instance paths,
# and the registers of those names.
proc cells_under {paths} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        foreach path $paths {
            if {[string first "$path." $name] == 0 || [string first "$path/" $name] == 0 ||
                [string first "$path\$" $name] == 0} {
                lappend cells $inst
                break
            }
        }
    }
    return $cells
}

# The cells plus the logic in the fan-in cones of their inputs, up to
# registers, clock gates, blocks and ports. A cell already claimed by an
# earlier group stays with it.
proc with_fanin_logic {cells} {
    if {![info exists ::sequential_masters]} {
        set ::sequential_masters [dict create]
        foreach register [all_registers -cells] {
            dict set ::sequential_masters [get_property $register ref_name] 1
        }
    }
    set group {}
    set queue {}
    foreach inst $cells {
        if {![dict exists $::claimed_cells [$inst getName]]} {
            dict set ::claimed_cells [$inst getName] 1
            lappend group $inst
            lappend queue $inst
        }
    }
    while {[llength $queue] > 0} {
        set queue [lassign $queue inst]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL"} {
                continue
            }
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} {
                    continue
                }
                set source [$driver getInst]
                set master [$source getMaster]
                if {[dict exists $::claimed_cells [$source getName]] || [$master isBlock] ||
                    [dict exists $::sequential_masters [$master getName]] ||
                    [string match ICG* [$master getName]]} {
                    continue
                }
                dict set ::claimed_cells [$source getName] 1
                lappend group $source
                lappend queue $source
            }
        }
    }
    return $group
}
set claimed_cells [dict create]

proc cells_area {cells} {
    set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

# An inclusive region: the cells stay inside the box, and other cells may
# share it.
proc fence_cells {name cells lx ly ux uy} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region \
        [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
        [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
    puts [format "floorplan: fence %s, %d cells, %.1f um2 in %.2f x %.2f um" $name \
        [llength $cells] [cells_area $cells] [expr {$ux - $lx}] [expr {$uy - $ly}]]
}

# ------------------------------------------------------------------------------
# Outline and pin map of another layout
# ------------------------------------------------------------------------------

# Die area and signal pins of a DEF, as a dict: die {lx ly ux uy} in um, and
# pins, each name with its layer and absolute rectangle in database units.
# A pin of several shapes, or one in an orientation other than N, is refused.
proc read_def_pin_map {def_file} {
    set file   [open $def_file]
    set text   [read $file]
    close $file
    set map    [dict create pins [dict create]]
    set units  1000.0
    if {[regexp {UNITS DISTANCE MICRONS (\d+)} $text -> value]} {
        set units [expr {double($value)}]
    }
    if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> lx ly ux uy]} {
        error "pin map: no DIEAREA in $def_file"
    }
    dict set map die [lmap value [list $lx $ly $ux $uy] {expr {$value / $units}}]
    dict set map units $units
    if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
        error "pin map: no PINS section in $def_file"
    }
    foreach entry [regexp -all -inline {\n\s*- [^;]*;} $section] {
        if {![regexp {^\s*- (\S+) \+ NET} $entry -> name] || [string match "*+ SPECIAL*" $entry]} {
            continue
        }
        set layers [regexp -all -inline {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry]
        if {[llength $layers] != 6 ||
            ![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $entry -> x y orient]} {
            error "pin map: pin $name of $def_file is not one placed shape"
        }
        if {$orient ne "N"} {
            error "pin map: pin $name of $def_file stands in orientation $orient"
        }
        lassign [lrange $layers 1 end] layer x1 y1 x2 y2
        dict set map pins $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] \
                                             [expr {$x + $x2}] [expr {$y + $y2}]]
    }
    return $map
}

# Every signal pin of the block takes the layer and rectangle that the map
# gives it. A pin that the map lacks, or a map pin that the block lacks,
# stops the step.
proc apply_pin_map {map} {
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set pins  [dict get $map pins]
    set scale [expr {[$block getDbUnitsPerMicron] / [dict get $map units]}]
    set moved 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {![dict exists $pins $name]} {
            error "pin map: no place for pin $name"
        }
        lassign [dict get $pins $name] layer_name x1 y1 x2 y2
        lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $scale)}}] x1 y1 x2 y2
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
        $bpin setPlacementStatus PLACED
        incr moved
    }
    if {$moved != [dict size $pins]} {
        error "pin map: $moved pins placed of [dict size $pins] in the map"
    }
    puts "pin map: $moved pins placed as the map gives them"
}
