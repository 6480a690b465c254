# ==============================================================================
# check_floorplan.tcl
# Floorplan and scan targets of a placed level
# ==============================================================================

# Usage: DESIGN_NAME=fdg_slice openroad -exit scripts/check_floorplan.tcl

set project_dir  [file normalize [file join [file dirname [info script]] ..]]
set flow_dir     $project_dir/flow
set design       $::env(DESIGN_NAME)

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set platform_dir [env_or PLATFORM_DIR  $::env(FLOW_HOME)/platforms/asap7]
set results_dir  [env_or RESULTS_DIR   $project_dir/build/$design/pnr]
set def_file     [env_or DEF_FILE      $results_dir/place.def]
set corner       [env_or CORNER        SS]
set vt_list      [env_or ASAP7_USE_VT  "LVT SLVT"]
set require_scan [env_or REQUIRE_SCAN  0]

source $flow_dir/$design/settings.tcl

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# Figures of the floorplan section of the architecture, by level.
set targets [dict create \
    fdg_slice [dict create \
        utilization        0.53 \
        utilization_growth 0.08 \
        aspect             [expr {104.0 / 128.0}] \
        aspect_tolerance   0.10 \
        bank_columns       {3 2} \
        top_layer          M6 \
        chains             4 \
        chain_balance      0.03 \
        enable_fanout      64] \
    gifu_fdg [dict create \
        slices             8 \
        channel_max        10.0 \
        north_rows         3.0 \
        south_strip        22.0 \
        row_tolerance      0.5 \
        die_aspect_min     5.5 \
        die_aspect_max     6.5 \
        top_layer          M7 \
        supply_layers      {M8 M9} \
        quarter_tolerance  0.08 \
        chains             35 \
        chain_balance      0.03 \
        enable_fanout      64]]
set target [dict get $targets $design]

set failures 0
proc result {name ok detail} {
    if {$ok} {
        puts [format "PASS  %-22s %s" $name $detail]
    } else {
        puts [format "FAIL  %-22s %s" $name $detail]
        incr ::failures
    }
}

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

set vt_tag [dict create LVT L RVT R SLVT SL]
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    read_lef [glob $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_tag $vt]_1x_*.lef]
}
foreach view $macro_views {
    read_lef [lindex $view 0]
}
if {![file exists $def_file]} {
    result layout 0 "no placed layout at $def_file"
    exit 1
}
read_def $def_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_lx  [um [$die xMin]]
set die_ly  [um [$die yMin]]
set die_ux  [um [$die xMax]]
set die_uy  [um [$die yMax]]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]

set macros     {}
set cells      {}
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        lappend cells $inst
        if {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
}
set by_name [dict create]
foreach inst $macros {
    dict set by_name [$inst getName] $inst
}
set macros [lmap name [lsort -dictionary [dict keys $by_name]] {dict get $by_name $name}]

proc overlaps {box lx ly ux uy} {
    return [expr {[um [$box xMin]] < $ux && [um [$box xMax]] > $lx &&
                  [um [$box yMin]] < $uy && [um [$box yMax]] > $ly}]
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
result placed [expr {$unplaced == 0}] "$unplaced unplaced instances"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Edge of each pin from its shape, and the layers that pins use.
proc pin_box {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return $box
        }
    }
    return ""
}

proc pin_edge {box} {
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set distances [dict create \
        west  [expr {$x - $::die_lx}] \
        east  [expr {$::die_ux - $x}] \
        south [expr {$y - $::die_ly}] \
        north [expr {$::die_uy - $y}]]
    return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

proc pin_centre {box} {
    return [list [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}] \
                 [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]]
}

proc layer_number {name} {
    return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

set misplaced {}
set pin_layer_misses {}
set signal_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    lappend signal_pins $bterm
    set box [pin_box $bterm]
    if {$box eq ""} {
        lappend misplaced "[$bterm getName] (no shape)"
        continue
    }
    if {[[$box getTechLayer] getRoutingLevel] > [layer_number [dict get $target top_layer]]} {
        lappend pin_layer_misses [$bterm getName]
    }
}
result pin_layers [expr {[llength $pin_layer_misses] == 0}] \
    "[llength $pin_layer_misses] signal pins above [dict get $target top_layer]"

set east_pins [lmap bterm $signal_pins {
    set box [pin_box $bterm]
    expr {$box ne "" && [pin_edge $box] eq "east" ? [$bterm getName] : [continue]}}]
result no_east_pins [expr {[llength $east_pins] == 0}] "[llength $east_pins] pins on the east edge"

proc edge_misses {patterns edge} {
    set misses {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set box [pin_box $bterm]
                if {$box eq "" || [pin_edge $box] ne $edge} {
                    lappend misses $name
                }
            }
        }
    }
    return $misses
}

set clock_box [pin_box [$block findBTerm $clock_port]]
lassign [pin_centre $clock_box] clock_x clock_y
set die_centre_x [expr {($die_lx + $die_ux) / 2}]
result clock_pin [expr {[pin_edge $clock_box] eq "south" && abs($clock_x - $die_centre_x) < 1.0}] \
    [format "%s at x %.3f um, die centre %.3f um" $clock_port $clock_x $die_centre_x]

set misses [edge_misses $north_ports north]
result north_pins [expr {[llength $misses] == 0}] "[llength $misses] of $north_ports off the north edge"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set highest_signal [lindex [split $signal_layers -] 1]
result signal_layers [expr {$highest_signal eq [dict get $target top_layer]}] \
    "flow routes signals on $signal_layers, target top [dict get $target top_layer]"

set high_wires {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > [layer_number [dict get $target top_layer]]} {
            lappend high_wires [$net getName]
            break
        }
    }
}
result signal_wires [expr {[llength $high_wires] == 0}] \
    "[llength $high_wires] signal nets routed above [dict get $target top_layer]"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# A chain is followed from each scan input port to the next scan input of
# a flop (SI, to its QN) or of a hardened block (scan_in[k], to its
# scan_out[k]), or to a scan output port, through buffers and inverters.
source $flow_dir/common/scan.tcl

# Repair strings up to a dozen buffers on a long scan link at the top, so
# the search goes 64 stages deep.
proc next_scan_stop {net} {
    set queue [list $net]
    for {set depth 0} {$depth < 64 && [llength $queue] > 0} {incr depth} {
        set buffers {}
        foreach net $queue {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                    return [list port [$bterm getName]]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst   [$iterm getInst]
                set master [$inst getMaster]
                set pin    [[$iterm getMTerm] getName]
                if {[string match $::scan_flop_pattern [$master getName]] && $pin eq "SI"} {
                    return [list flop $inst]
                }
                if {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
                    return [list block [$inst findITerm "scan_out\[$bit\]"]]
                }
                if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend buffers [$output getNet]
                        }
                    }
                }
            }
        }
        set queue $buffers
    }
    return ""
}

set scan_flops {}
foreach inst $cells {
    if {[string match $scan_flop_pattern [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}

if {[llength $scan_flops] == 0 && !$require_scan} {
    puts "NOTE  scan_chains            no scan flops yet: chains are checked once stitched"
} else {
    set visits       [dict create]
    set broken       {}
    set mixed        {}
    set first_ends   {}
    set chain_count  0
    set lengths      [dict create]
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
            continue
        }
        incr chain_count
        set net     [$bterm getNet]
        set length  0
        set domains {}
        set last    ""
        set end     ""
        for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
            set stop [next_scan_stop $net]
            if {$stop eq ""} {
                break
            }
            lassign $stop kind object
            if {$kind eq "port"} {
                set end $object
                break
            }
            if {$kind eq "block"} {
                set net [$object getNet]
                continue
            }
            dict incr visits [$object getName]
            if {[dict get $visits [$object getName]] > 1} {
                break
            }
            incr length
            set last $object
            set domain [clock_root [$object findITerm CLK]]
            if {$domain ni $domains} {
                lappend domains $domain
            }
            set net [[$object findITerm QN] getNet]
        }
        if {$end ne "scan_out\[$bit\]"} {
            lappend broken [$bterm getName]
        }
        if {[llength $domains] > 1} {
            lappend mixed [$bterm getName]
        }
        if {$last ne "" && [regexp $first_stage_pattern [$last getName]]} {
            lappend first_ends [$bterm getName]
        }
        if {$length > 0} {
            dict lappend lengths [lindex $domains 0] $length
        }
    }

    set once  0
    set again 0
    foreach count [dict values $visits] {
        if {$count == 1} {
            incr once
        } else {
            incr again
        }
    }
    result scan_chains \
        [expr {$chain_count == [dict get $target chains] && [llength $broken] == 0}] \
        "$chain_count chains of [dict get $target chains], [llength $broken] not reaching their own scan output"
    result scan_flops [expr {$once == [llength $scan_flops] && $again == 0}] \
        "$once of [llength $scan_flops] scan flops on exactly one chain, $again on more"
    result scan_domains [expr {[llength $mixed] == 0}] "[llength $mixed] chains mixing clock domains"
    result scan_first_stage [expr {[llength $first_ends] == 0}] \
        "[llength $first_ends] chains ending on a synchronizer's first stage"

    # Chains of one domain at this level are balanced; a chain that only
    # passes through hardened blocks is balanced inside them.
    set spreads {}
    set balanced 1
    dict for {domain domain_lengths} $lengths {
        set mean   [expr {double([tcl::mathop::+ {*}$domain_lengths]) / [llength $domain_lengths]}]
        set spread [expr {[tcl::mathfunc::max {*}$domain_lengths] - [tcl::mathfunc::min {*}$domain_lengths]}]
        if {$spread > max(2, [dict get $target chain_balance] * $mean)} {
            set balanced 0
        }
        lappend spreads [format "%s %d x %.0f (spread %d)" $domain [llength $domain_lengths] $mean $spread]
    }
    result scan_balance $balanced [join $spreads ", "]

    # The scan enable reaches every scan flop and clock gate through a
    # buffer tree.
    set tree_nets [list [[$block findBTerm $scan_enable_port] getNet]]
    set enable_pins  0
    set max_fanout   0
    set tree_buffers 0
    while {[llength $tree_nets] > 0} {
        set tree_nets [lassign $tree_nets net]
        set fanout 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr fanout
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                incr tree_buffers
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend tree_nets [$output getNet]
                    }
                }
            } else {
                incr enable_pins
            }
        }
        set max_fanout [expr {max($max_fanout, $fanout)}]
    }
    result scan_enable_tree [expr {$max_fanout <= [dict get $target enable_fanout]}] \
        "$enable_pins pins behind $tree_buffers buffers, largest fanout $max_fanout"
}

# ------------------------------------------------------------------------------
# Slice outline, banks and keep-outs
# ------------------------------------------------------------------------------

if {$design eq "fdg_slice"} {
    set core_width  [expr {$core_ux - $core_lx}]
    set core_height [expr {$core_uy - $core_ly}]
    set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
    set goal        [dict get $target utilization]
    result utilization_setting [expr {abs($target_utilization - $goal) < 1e-6}] \
        "flow sizes the core at [expr {100 * $target_utilization}]%, target [expr {100 * $goal}]%"
    result utilization \
        [expr {$utilization >= $goal - 0.02 && $utilization <= $goal + [dict get $target utilization_growth]}] \
        [format "%.1f%% of a %.3f x %.3f um core" [expr {100 * $utilization}] $core_width $core_height]

    set aspect [expr {$core_width / $core_height}]
    result aspect [expr {abs($aspect / [dict get $target aspect] - 1) <= [dict get $target aspect_tolerance]}] \
        [format "width over height %.3f, target %.3f" $aspect [dict get $target aspect]]

    # Banks stand flush with the west or east core edge, the west ones
    # mirrored, so that every pin edge faces the centre.
    set west {}
    set east {}
    set stray {}
    foreach inst $macros {
        set box [$inst getBBox]
        if {abs([um [$box xMin]] - $core_lx) < 0.001 && [$inst getOrient] eq "MY"} {
            lappend west $inst
        } elseif {abs([um [$box xMax]] - $core_ux) < 0.001 && [$inst getOrient] eq "R0"} {
            lappend east $inst
        } else {
            lappend stray [$inst getName]
        }
    }
    lassign [dict get $target bank_columns] west_goal east_goal
    result bank_columns \
        [expr {[llength $stray] == 0 && [llength $west] == $west_goal && [llength $east] == $east_goal}] \
        "[llength $west] west (MY), [llength $east] east (R0), [llength $stray] elsewhere or facing outwards"

    # Stacked banks keep M4 tracks between them for the wires that turn at
    # their pin-edge corners.
    set gap_goal [expr {$bank_gap_tracks * [um [[[$block getTech] findLayer M4] getPitch]]}]
    set narrow   {}
    set smallest inf
    foreach column [list $west $east] {
        set spans [lsort -real -index 0 [lmap inst $column {
            list [um [[$inst getBBox] yMin]] [um [[$inst getBBox] yMax]]}]]
        foreach lower [lrange $spans 0 end-1] upper [lrange $spans 1 end] {
            set gap      [expr {[lindex $upper 0] - [lindex $lower 1]}]
            set smallest [expr {min($smallest, $gap)}]
            if {$gap < $gap_goal - 0.0005} {
                lappend narrow [format %.3f $gap]
            }
        }
    }
    result bank_spacing [expr {[llength $narrow] == 0}] \
        [format "%d gaps under %.3f um between stacked banks, smallest %s um" [llength $narrow] $gap_goal \
            [expr {$smallest eq "inf" ? "none" : [format %.3f $smallest]}]]

    set intrusions {}
    foreach inst $macros {
        set box [$inst getBBox]
        set lx  [expr {[um [$box xMin]] - $bank_halo + 0.001}]
        set ly  [expr {[um [$box yMin]] - $bank_halo + 0.001}]
        set ux  [expr {[um [$box xMax]] + $bank_halo - 0.001}]
        set uy  [expr {[um [$box yMax]] + $bank_halo - 0.001}]
        foreach cell $cells {
            if {[overlaps [$cell getBBox] $lx $ly $ux $uy]} {
                lappend intrusions [$cell getName]
            }
        }
    }
    result bank_keep_out [expr {[llength $intrusions] == 0}] \
        "[llength $intrusions] cells within $bank_halo um of a bank"

    set misses [edge_misses $south_ports south]
    set far {}
    foreach bterm [$block getBTerms] {
        foreach pattern $south_ports {
            if {[string match $pattern [$bterm getName]]} {
                lassign [pin_centre [pin_box $bterm]] x y
                if {abs($x - $die_centre_x) > $core_width / 4} {
                    lappend far [$bterm getName]
                }
            }
        }
    }
    result south_pins [expr {[llength $misses] == 0 && [llength $far] == 0}] \
        "[llength $misses] off the south edge, [llength $far] outside the centre half"

    set north_x {}
    foreach bterm [$block getBTerms] {
        foreach pattern $north_ports {
            if {[string match $pattern [$bterm getName]]} {
                lappend north_x [lindex [pin_centre [pin_box $bterm]] 0]
            }
        }
    }
    set north_span [expr {[tcl::mathfunc::max {*}$north_x] - [tcl::mathfunc::min {*}$north_x]}]
    result north_spread [expr {$north_span >= 0.8 * $core_width}] \
        [format "north pins span %.1f of %.1f um" $north_span $core_width]
}

# ------------------------------------------------------------------------------
# Top outline, slice row, channels and strip
# ------------------------------------------------------------------------------

if {$design eq "gifu_fdg"} {
    set slices [lmap inst $macros {
        expr {[[$inst getMaster] getName] eq $slice_master ? $inst : [continue]}}]
    set rows   [lsort -unique [lmap inst $slices {[$inst getBBox] yMin}]]
    set turned [lmap inst $slices {expr {[$inst getOrient] eq "R0" ? [continue] : [$inst getName]}}]
    result slice_row \
        [expr {[llength $slices] == [dict get $target slices] && [llength $rows] == 1 && [llength $turned] == 0}] \
        "[llength $slices] slices in [llength $rows] row(s), [llength $turned] turned"

    set channels {}
    set previous ""
    set in_order 1
    foreach inst $slices {
        set box [$inst getBBox]
        if {$previous ne ""} {
            if {[$box xMin] < [$previous xMax]} {
                set in_order 0
            }
            lappend channels [format "%.3f" [um [expr {[$box xMin] - [$previous xMax]}]]]
        }
        set previous $box
    }
    result slice_order $in_order "u_slice names run west to east"
    result channels [expr {[tcl::mathfunc::max {*}$channels] <= [dict get $target channel_max]}] \
        "channels [lsort -unique $channels] um, at most [dict get $target channel_max]"

    set band_ly [um [[[lindex $slices 0] getBBox] yMin]]
    set band_uy [um [[[lindex $slices 0] getBBox] yMax]]
    set north   [expr {$core_uy - $band_uy}]
    set south   [expr {$band_ly - $core_ly}]
    set slack   [dict get $target row_tolerance]
    result north_rows [expr {abs($north - [dict get $target north_rows]) <= $slack}] \
        [format "%.2f um above the slices" $north]
    result south_strip [expr {abs($south - [dict get $target south_strip]) <= $slack}] \
        [format "%.2f um below the slices" $south]

    set die_aspect [expr {($die_ux - $die_lx) / ($die_uy - $die_ly)}]
    result die_aspect \
        [expr {$die_aspect >= [dict get $target die_aspect_min] && $die_aspect <= [dict get $target die_aspect_max]}] \
        [format "die %.1f x %.1f um, %.2f to 1" [expr {$die_ux - $die_lx}] [expr {$die_uy - $die_ly}] $die_aspect]

    set intrusions {}
    foreach cell $cells {
        set box [$cell getBBox]
        foreach inst $slices {
            set slice_box [$inst getBBox]
            if {[overlaps $box [um [$slice_box xMin]] [um [$slice_box yMin]] \
                               [um [$slice_box xMax]] [um [$slice_box yMax]]]} {
                lappend intrusions [$cell getName]
            }
        }
        if {[um [$box yMax]] > $band_ly && [um [$box yMin]] < $band_uy} {
            lappend intrusions [$cell getName]
        }
    }
    result channel_keep_out [expr {[llength $intrusions] == 0}] \
        "[llength $intrusions] cells over a slice or in the slice band"

    # Bit i of an n-bit north bus belongs to slice i * slices / n.
    set widths [dict create]
    foreach bterm [$block getBTerms] {
        if {[regexp {^([^\[]+)\[\d+\]$} [$bterm getName] -> bus]} {
            dict incr widths $bus
        }
    }
    set outside {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        foreach pattern $north_ports {
            if {[string match $pattern $name] && [regexp {^([^\[]+)\[(\d+)\]$} $name -> bus bit]} {
                set owner [lindex $slices [expr {$bit * [llength $slices] / [dict get $widths $bus]}]]
                set x     [lindex [pin_centre [pin_box $bterm]] 0]
                set box   [$owner getBBox]
                if {$x < [um [$box xMin]] || $x > [um [$box xMax]]} {
                    lappend outside $name
                }
            }
        }
    }
    result north_footprint [expr {[llength $outside] == 0}] \
        "[llength $outside] north pins outside their slice's footprint"

    # Each strip stage lies under its own slice, and each half's broadcast
    # stage and reset register near its quarter point.
    set strays {}
    foreach cell $cells {
        if {[regexp $strip_stage_pattern [$cell getName] -> prefix index]} {
            set box       [$cell getBBox]
            set slice_box [[lindex $slices $index] getBBox]
            if {[$box xMin] < [$slice_box xMin] || [$box xMax] > [$slice_box xMax]} {
                lappend strays [$cell getName]
            }
        }
    }
    result strip_stages [expr {[llength $strays] == 0}] "[llength $strays] strip stage cells outside their slice's span"

    set die_width [expr {$die_ux - $die_lx}]
    set spans {}
    set far   0
    foreach side {west east} point {0.25 0.75} {
        set xs {}
        foreach cell $cells {
            foreach path [set ${side}_quarter_cells] {
                set name [$cell getName]
                if {[string first "$path." $name] == 0 || [string first "$path\$" $name] == 0} {
                    lappend xs [expr {[um [[$cell getBBox] xMin]] / $die_width}]
                }
            }
        }
        if {[llength $xs] == 0} {
            incr far
            lappend spans "$side none"
            continue
        }
        set low  [tcl::mathfunc::min {*}$xs]
        set high [tcl::mathfunc::max {*}$xs]
        if {abs($low - $point) > [dict get $target quarter_tolerance] ||
            abs($high - $point) > [dict get $target quarter_tolerance]} {
            incr far
        }
        lappend spans [format "%s %.2f to %.2f" $side $low $high]
    }
    result quarter_stages [expr {$far == 0}] "broadcast stages and reset registers at [join $spans {, }] of the die width"

    set misses [edge_misses $west_ports west]
    set high {}
    foreach bterm [$block getBTerms] {
        foreach pattern $west_ports {
            if {[string match $pattern [$bterm getName]]} {
                if {[lindex [pin_centre [pin_box $bterm]] 1] > $band_ly} {
                    lappend high [$bterm getName]
                }
            }
        }
    }
    result west_pins [expr {[llength $misses] == 0 && [llength $high] == 0}] \
        "[llength $misses] off the west edge, [llength $high] above the strip"

    set misses [concat [edge_misses $centre_ports south] [edge_misses $south_ports south]]
    set far {}
    foreach bterm [$block getBTerms] {
        foreach pattern $centre_ports {
            if {[string match $pattern [$bterm getName]]} {
                if {abs([lindex [pin_centre [pin_box $bterm]] 0] - $die_centre_x) > $centre_span / 2 + 1} {
                    lappend far [$bterm getName]
                }
            }
        }
    }
    result south_pins [expr {[llength $misses] == 0 && [llength $far] == 0}] \
        "[llength $misses] off the south edge, [llength $far] sequencer or clock pins off the centre"

    set supply_layers {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL"} {
                    dict set supply_layers [$layer getName] 1
                }
            }
        }
    }
    set missing [lmap layer [dict get $target supply_layers] {
        expr {[dict exists $supply_layers $layer] ? [continue] : $layer}}]
    result supply_mesh [expr {[llength $missing] == 0}] \
        "supply straps on [lsort [dict keys $supply_layers]]"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures > 0} {
    puts "check_floorplan: $failures check(s) failed"
    exit 1
}
puts "check_floorplan: all checks passed"
