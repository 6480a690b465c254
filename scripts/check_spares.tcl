# ==============================================================================
# check_spares.tcl
# Spare cell reach, share and connections of a level
# ==============================================================================

# Usage: DESIGN_NAME=fdg_slice DEF_FILE=build/fdg_slice/pnr/place.def openroad -exit scripts/check_spares.tcl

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
set slice_def    [env_or SLICE_DEF     $project_dir/build/fdg_slice/pnr/[file tail $def_file]]
set corner       [env_or CORNER        SS]
set vt_list      [env_or ASAP7_USE_VT  "LVT SLVT"]

source $flow_dir/$design/settings.tcl

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

set reach_limit   15.0
set share_low     0.015
set share_high    0.030
set spread_limit  4.0

set failures 0
proc result {name ok detail} {
    if {$ok} {
        puts [format "PASS  %-18s %s" $name $detail]
    } else {
        puts [format "FAIL  %-18s %s" $name $detail]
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
    result layout 0 "no layout at $def_file"
    exit 1
}
read_def $def_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}
proc master_area {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# Spares carry the group's name, prefix_N, and their kind by master.
proc spare_kind {master_name} {
    foreach {kind pattern} {tie TIE* inverter INV* nand NAND2* nor NOR2* and_or AO22* flop SDFH*} {
        if {[string match $pattern $master_name]} {
            return $kind
        }
    }
    return other
}

set groups     [dict create]
set spare_area 0.0
set cell_area  0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[regexp "^${spare_prefix}_(\\d+)_" [$inst getName] -> index]} {
        dict lappend groups $index $inst
        set spare_area [expr {$spare_area + [master_area $master]}]
    }
}

# Rows in one stack: rows that abut or overlap in y and overlap in x.
set rows      [$block getRows]
set row_stack [lrepeat [llength $rows] -1]
set stacks    0
for {set seed 0} {$seed < [llength $rows]} {incr seed} {
    if {[lindex $row_stack $seed] >= 0} {
        continue
    }
    lset row_stack $seed $stacks
    set queue [list $seed]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        set box [[lindex $rows $current] getBBox]
        for {set other 0} {$other < [llength $rows]} {incr other} {
            set other_box [[lindex $rows $other] getBBox]
            if {[lindex $row_stack $other] < 0 &&
                [$other_box yMin] <= [$box yMax] && [$other_box yMax] >= [$box yMin] &&
                [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]} {
                lset row_stack $other $stacks
                lappend queue $other
            }
        }
    }
    incr stacks
}

proc stack_at {x y} {
    foreach row $::rows stack $::row_stack {
        set box [$row getBBox]
        if {$x >= [um [$box xMin]] && $x < [um [$box xMax]] && $y >= [um [$box yMin]] && $y < [um [$box yMax]]} {
            return $stack
        }
    }
    return -1
}

# Stacks that hold a register other than a spare flop
set registered [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [regexp "^${spare_prefix}_\\d+_" [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    dict set registered [stack_at [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}] \
                                  [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]] 1
}

# A group in rows without a register may go without flops: no change there
# has a register to mend.
set required   {tie inverter nand nor and_or flop}
set incomplete {}
set flopless   0
set centres    {}
set spread     0.0
dict for {index cells} $groups {
    set kinds {}
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $cells {
        lappend kinds [spare_kind [[$inst getMaster] getName]]
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + [um [$box xMin]] + [um [$box xMax]]}]
        set sum_y [expr {$sum_y + [um [$box yMin]] + [um [$box yMax]]}]
    }
    set centre_x [expr {$sum_x / 2 / [llength $cells]}]
    set centre_y [expr {$sum_y / 2 / [llength $cells]}]
    set bare [expr {![dict exists $registered [stack_at $centre_x $centre_y]]}]
    foreach kind $required {
        if {$kind ni $kinds} {
            if {$kind eq "flop" && $bare} {
                incr flopless
                continue
            }
            lappend incomplete "${spare_prefix}_$index ($kind)"
        }
    }
    lappend centres [list $centre_x $centre_y]
    foreach inst $cells {
        set box [$inst getBBox]
        set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
        set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
        set spread [expr {max($spread, abs($x - $centre_x) + abs($y - $centre_y))}]
    }
}
result groups [expr {[dict size $groups] > 0}] "[dict size $groups] groups of $spare_prefix"
result kinds [expr {[llength $incomplete] == 0}] \
    "[llength $incomplete] groups missing a kind of $required[expr {[llength $incomplete] ? ": [lrange $incomplete 0 4]" : ""}],\
 $flopless without flops in rows without registers"
result compact [expr {$spread <= $spread_limit}] \
    [format "largest distance of a spare from its group's centre %.2f um, limit %.1f" $spread $spread_limit]

# ------------------------------------------------------------------------------
# Reach
# ------------------------------------------------------------------------------

# Distance along the wires from each site centre to the nearest group
# centre. On one row the distance is the lower envelope of one V for each
# group; its largest value over a free span lies at an end of the span or
# where the envelope turns from falling to rising between two groups.
proc free_spans {row_lx row_ux row_ly row_uy} {
    set spans [list [list $row_lx $row_ux]]
    foreach inst $::macros {
        set box [$inst getBBox]
        if {[um [$box yMin]] >= $row_uy || [um [$box yMax]] <= $row_ly} {
            continue
        }
        set pieces {}
        foreach span $spans {
            lassign $span low high
            set macro_lx [um [$box xMin]]
            set macro_ux [um [$box xMax]]
            if {$macro_ux <= $low || $macro_lx >= $high} {
                lappend pieces $span
                continue
            }
            if {$macro_lx > $low} {
                lappend pieces [list $low $macro_lx]
            }
            if {$macro_ux < $high} {
                lappend pieces [list $macro_ux $high]
            }
        }
        set spans $pieces
    }
    return $spans
}

proc farthest_on_span {apexes low high} {
    # apexes: {x depth} sorted by x; the distance at x is min(|x - ax| + depth).
    set count [llength $apexes]
    set prefix {}
    set best Inf
    foreach apex $apexes {
        lassign $apex x depth
        set best [expr {min($best, $depth - $x)}]
        lappend prefix $best
    }
    set suffix [lrepeat $count 0]
    set best Inf
    for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
        lassign [lindex $apexes $index] x depth
        set best [expr {min($best, $depth + $x)}]
        lset suffix $index $best
    }
    set candidates [list $low $high]
    for {set index 0} {$index < $count - 1} {incr index} {
        set peak [expr {([lindex $suffix [expr {$index + 1}]] - [lindex $prefix $index]) / 2.0}]
        set peak [expr {max([lindex $apexes $index 0], min([lindex $apexes [expr {$index + 1}] 0], $peak))}]
        if {$peak > $low && $peak < $high} {
            lappend candidates $peak
        }
    }
    set farthest 0.0
    set where    $low
    foreach x $candidates {
        set distance Inf
        foreach apex $apexes {
            set distance [expr {min($distance, abs($x - [lindex $apex 0]) + [lindex $apex 1])}]
        }
        if {$distance > $farthest} {
            set farthest $distance
            set where    $x
        }
    }
    return [list $farthest $where]
}

set farthest   0.0
set worst_site {}
set site_count 0
if {[llength $centres] > 0} {
    foreach row [$block getRows] {
        set box   [$row getBBox]
        set site  [um [[$row getSite] getWidth]]
        set ly    [um [$box yMin]]
        set uy    [um [$box yMax]]
        set y     [expr {($ly + $uy) / 2}]
        set apexes [lsort -real -index 0 [lmap centre $centres {
            list [lindex $centre 0] [expr {abs([lindex $centre 1] - $y)}]}]]
        foreach span [free_spans [um [$box xMin]] [um [$box xMax]] $ly $uy] {
            lassign $span low high
            if {$high - $low < $site} {
                continue
            }
            incr site_count [expr {int(($high - $low) / $site + 1e-6)}]
            lassign [farthest_on_span $apexes [expr {$low + $site / 2}] [expr {$high - $site / 2}]] distance x
            if {$distance > $farthest} {
                set farthest   $distance
                set worst_site [list $x $y]
            }
        }
    }
}
result reach [expr {[llength $centres] > 0 && $farthest <= $reach_limit}] \
    [format "%d sites, farthest %.2f um from a group at (%.2f, %.2f), limit %.1f" $site_count $farthest \
        {*}[expr {$worst_site eq "" ? {0 0} : $worst_site}] $reach_limit]

# ------------------------------------------------------------------------------
# Share of cell area
# ------------------------------------------------------------------------------

# A top counts its hardened slices' cells and spares with its own, read
# from the slice's layout of the same stage.
proc def_cell_areas {def_file prefix} {
    set channel [open $def_file]
    set in_components 0
    set cells  0.0
    set spares 0.0
    while {[gets $channel line] >= 0} {
        if {[string match "COMPONENTS *" $line]} {
            set in_components 1
            continue
        }
        if {[string match "END COMPONENTS*" $line]} {
            break
        }
        if {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name]} {
            # The slice's banks have no view at the top, and count as macros.
            set master [[ord::get_db] findMaster $master_name]
            if {$master eq "NULL" && [string match *_ASAP7_* $master_name]} {
                error "no view of $master_name in $def_file"
            }
            if {$master eq "NULL" || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [$master isBlock]} {
                continue
            }
            set area  [master_area $master]
            set cells [expr {$cells + $area}]
            if {[string match "${prefix}_*" $name]} {
                set spares [expr {$spares + $area}]
            }
        }
    }
    close $channel
    return [list $cells $spares]
}

set own_share [expr {$cell_area > 0 ? $spare_area / $cell_area : 0}]
if {[llength $macros] > 0 && $design ne "fdg_slice"} {
    set slices [llength [lmap inst $macros {
        expr {[[$inst getMaster] getName] eq "fdg_slice" ? $inst : [continue]}}]]
    if {![file exists $slice_def]} {
        result share 0 "no slice layout at $slice_def"
    } else {
        lassign [def_cell_areas $slice_def $spare_prefix] slice_cells slice_spares
        set all_cells  [expr {$cell_area + $slices * $slice_cells}]
        set all_spares [expr {$spare_area + $slices * $slice_spares}]
        set share      [expr {$all_spares / $all_cells}]
        result share [expr {$share >= $share_low && $share <= $share_high}] \
            [format "%.2f%% of %.0f um2 with %d slices (top alone %.2f%% of %.0f um2), target %.1f%% to %.1f%%" \
                [expr {100 * $share}] $all_cells $slices [expr {100 * $own_share}] $cell_area \
                [expr {100 * $share_low}] [expr {100 * $share_high}]]
    }
} else {
    result share [expr {$own_share >= $share_low && $own_share <= $share_high}] \
        [format "%.2f%% of %.0f um2 (%.1f um2 of spares), target %.1f%% to %.1f%%" \
            [expr {100 * $own_share}] $cell_area $spare_area [expr {100 * $share_low}] [expr {100 * $share_high}]]
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

proc driver_of {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_tied {net} {
    set driver [driver_of $net]
    return [expr {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
}

# Port behind a net through buffers and inverters, or "" where anything
# else drives it on the way (a clock gate, say).
proc source_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            return ""
        }
        set net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return ""
}

# Flops on the scan chains, followed from each scan input port through SI
# and QN, buffers and the scan pins of hardened blocks, to a scan output.
proc chained_flops {block} {
    set chained [dict create]
    foreach bterm [$block getBTerms] {
        if {![string match scan_in* [$bterm getName]]} {
            continue
        }
        set queue [list [$bterm getNet]]
        set seen  [dict create]
        while {[llength $queue] > 0} {
            set queue [lassign $queue net]
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst   [$iterm getInst]
                set master [$inst getMaster]
                set pin    [[$iterm getMTerm] getName]
                if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
                    dict set chained [$inst getName] 1
                    lappend queue [[$inst findITerm QN] getNet]
                } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
                    lappend queue [[$inst findITerm "scan_out\[$bit\]"] getNet]
                } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal]} {
                            lappend queue [$output getNet]
                        }
                    }
                }
            }
        }
    }
    return $chained
}

set chained        [chained_flops $block]
set untied         {}
set loaded         {}
set gated          {}
set lone_leaves    {}
set unchained      {}
set no_enable      {}
set flop_count     0
set logic_count    0
dict for {index cells} $groups {
    foreach inst $cells {
        set name [$inst getName]
        set kind [spare_kind [[$inst getMaster] getName]]
        if {$kind eq "tie"} {
            continue
        }
        if {$kind eq "flop"} {
            incr flop_count
            if {![is_tied [[$inst findITerm D] getNet]]} {
                lappend untied $name/D
            }
            set clock_net [[$inst findITerm CLK] getNet]
            if {[source_port $clock_net] ne $spare_clock_port} {
                lappend gated $name
            } else {
                set functional 0
                foreach iterm [$clock_net getITerms] {
                    set other [$iterm getInst]
                    if {[[$iterm getMTerm] getName] eq "CLK" && [[$other getMaster] isSequential] &&
                        ![string match "${spare_prefix}_*" [$other getName]]} {
                        set functional 1
                        break
                    }
                }
                if {!$functional} {
                    lappend lone_leaves $name
                }
            }
            if {![dict exists $chained $name]} {
                lappend unchained $name
            }
            if {[source_port [[$inst findITerm SE] getNet]] ne $scan_enable_port} {
                lappend no_enable $name
            }
            continue
        }
        incr logic_count
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal]} {
                # The multiplexer's B2 takes the select through its own inverter.
                set driver [driver_of $net]
                if {![is_tied $net] && !($kind eq "and_or" && [[$iterm getMTerm] getName] eq "B2" &&
                      $driver ne "" && [lsearch -exact $cells [$driver getInst]] >= 0)} {
                    lappend untied $name/[[$iterm getMTerm] getName]
                }
            } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && [lsearch -exact $cells [$load getInst]] < 0} {
                        lappend loaded $name
                        break
                    }
                }
                if {[llength [$net getBTerms]] > 0} {
                    lappend loaded $name
                }
            }
        }
    }
}

result tied_inputs [expr {[llength $untied] == 0}] \
    "[llength $untied] spare inputs not tied[expr {[llength $untied] ? ": [lrange $untied 0 4]" : ""}]"
result free_outputs [expr {[llength $loaded] == 0}] \
    "[llength $loaded] of $logic_count spare gates driving logic outside their group"
result flop_clocks [expr {$flop_count > 0 && [llength $gated] == 0 && [llength $lone_leaves] == 0}] \
    "$flop_count spare flops, [llength $gated] not on an ungated $spare_clock_port net, [llength $lone_leaves] on a net of spares only"
result flop_chains [expr {[llength $unchained] == 0 && [llength $no_enable] == 0}] \
    "[llength $unchained] spare flops off the scan chains, [llength $no_enable] without $scan_enable_port"

if {$failures > 0} {
    puts "spare check: $failures failed"
    exit 1
}
puts "spare check: passed"
