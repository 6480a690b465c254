# ==============================================================================
# spares.tcl
# Spare cell groups on a grid over the rows
# ==============================================================================

# ------------------------------------------------------------------------------
# Free rectangles
# ------------------------------------------------------------------------------

# The rows cut into bands at every x where a row starts or stops, so that
# band edges fall on the keep-outs of the macros. Each band's rows then
# merge into rectangles of stacked rows, in dbu: {lx ly ux uy}.
proc row_rectangles {block} {
    set edges {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend edges [$box xMin] [$box xMax]
    }
    set edges [lsort -integer -unique $edges]

    set rectangles {}
    foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
        set spans {}
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box xMin] <= $low && [$box xMax] >= $high} {
                lappend spans [list [$box yMin] [$box yMax]]
            }
        }
        set spans [lsort -integer -index 0 $spans]
        set open {}
        foreach span $spans {
            lassign $span span_low span_high
            if {$open ne "" && $span_low <= [lindex $open 1]} {
                lset open 1 [expr {max([lindex $open 1], $span_high)}]
                continue
            }
            if {$open ne ""} {
                lappend rectangles [list $low [lindex $open 0] $high [lindex $open 1]]
            }
            set open $span
        }
        if {$open ne ""} {
            lappend rectangles [list $low [lindex $open 0] $high [lindex $open 1]]
        }
    }
    return $rectangles
}

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------

# Fewest tiles over a width and height, in um, whose corners all lie within
# reach of the tile centre along the wires (half the width plus half the
# height). Returns {columns rows}.
proc tile_counts {width height reach} {
    set best {}
    for {set columns 1} {$columns <= int(ceil($width / 0.5))} {incr columns} {
        set free [expr {2.0 * $reach - $width / $columns}]
        if {$free <= 0} {
            continue
        }
        set rows  [expr {int(ceil($height / $free - 1e-9))}]
        set count [expr {$columns * $rows}]
        set skew  [expr {abs($width / $columns - $height / $rows)}]
        if {$best eq "" || $count < [lindex $best 2] ||
            ($count == [lindex $best 2] && $skew < [lindex $best 3])} {
            set best [list $columns $rows $count $skew]
        }
    }
    return [lrange $best 0 1]
}

# Tile centres of every rectangle, in dbu, each with its rectangle:
# {x y {lx ly ux uy}}.
proc spare_anchors {block reach} {
    set dbu     [$block getDbUnitsPerMicron]
    set anchors {}
    foreach rectangle [row_rectangles $block] {
        lassign $rectangle lx ly ux uy
        set width  [expr {double($ux - $lx) / $dbu}]
        set height [expr {double($uy - $ly) / $dbu}]
        lassign [tile_counts $width $height $reach] columns rows
        for {set row 0} {$row < $rows} {incr row} {
            for {set column 0} {$column < $columns} {incr column} {
                set x [expr {$lx + ($column + 0.5) * ($ux - $lx) / $columns}]
                set y [expr {$ly + ($row + 0.5) * ($uy - $ly) / $rows}]
                lappend anchors [list [expr {round($x)}] [expr {round($y)}] $rectangle]
            }
        }
        puts [format "spares: %.2f x %.2f um at (%.2f, %.2f), %d x %d groups" \
            $width $height [expr {double($lx) / $dbu}] [expr {double($ly) / $dbu}] $columns $rows]
    }
    return $anchors
}

# ------------------------------------------------------------------------------
# Clock leaves
# ------------------------------------------------------------------------------

# Nets reached from the clock port through buffers and inverters only, so
# that no clock gate lies in front of them.
proc ungated_clock_nets {block clock_port} {
    set nets  {}
    set queue [list [[$block findBTerm $clock_port] getNet]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $nets
}

# Places of the flops on those nets, as {x y net} in dbu.
proc ungated_leaves {block clock_port} {
    set leaves {}
    foreach net [ungated_clock_nets $block $clock_port] {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] isPlaced] &&
                [[[$iterm getInst] getMaster] isSequential]} {
                lassign [[$iterm getInst] getLocation] x y
                lappend leaves [list $x $y $net]
            }
        }
    }
    if {[llength $leaves] == 0} {
        error "no ungated flop on $clock_port"
    }
    return $leaves
}

# Whether a rectangle of rows holds a placed register that is not a spare.
proc holds_registers {block rectangle prefix} {
    lassign $rectangle lx ly ux uy
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || ![[$inst getMaster] isSequential] ||
            [string match ${prefix}_* [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
            return 1
        }
    }
    return 0
}

proc nearest_leaf {leaves x y} {
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        set distance [expr {abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    return [lindex $best 2]
}

# Once the tree is built, spare flops on a leaf of spares alone move to the
# nearest leaf with functional flops, and the leaf buffers left without load
# go, with any parent so emptied. The tree builder clusters sinks by place,
# so spare groups away from the registers got leaves of their own. A leaf
# that takes flops gets the next larger of the tree's buffers, for its slew.
proc merge_spare_leaves {prefix clock_port buffers} {
    set block   [ord::get_db_block]
    set leaves  {}
    set lonely  {}
    foreach net [ungated_clock_nets $block $clock_port] {
        set spares     {}
        set functional {}
        set others     0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] ne "CLK" || ![[$inst getMaster] isSequential]} {
                incr others
            } elseif {[string match ${prefix}_* [$inst getName]]} {
                lappend spares $iterm
            } else {
                lappend functional $inst
            }
        }
        foreach inst $functional {
            lassign [$inst getLocation] x y
            lappend leaves [list $x $y $net]
        }
        if {[llength $spares] > 0 && [llength $functional] == 0 && $others == 0} {
            lappend lonely $net $spares
        }
    }
    if {[llength $leaves] == 0} {
        error "no functional leaf on $clock_port"
    }

    set moved   0
    set removed 0
    set targets [dict create]
    foreach {net spares} $lonely {
        foreach iterm $spares {
            lassign [[$iterm getInst] getLocation] x y
            set target [nearest_leaf $leaves $x $y]
            $iterm disconnect
            $iterm connect $target
            dict set targets [$target getName] $target
            incr moved
        }
        while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
            set driver ""
            set loads  0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                } else {
                    incr loads
                }
            }
            if {$loads > 0 || $driver eq ""} {
                break
            }
            set inst [$driver getInst]
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                break
            }
            set parent "NULL"
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    set parent [$input getNet]
                }
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set net $parent
        }
    }

    set db      [ord::get_db]
    set resized 0
    foreach target [dict values $targets] {
        foreach iterm [$target getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst  [$iterm getInst]
            set index [lsearch -exact $buffers [[$inst getMaster] getName]]
            if {$index >= 0 && $index < [llength $buffers] - 1} {
                $inst swapMaster [$db findMaster [lindex $buffers [expr {$index + 1}]]]
                incr resized
            }
        }
    }
    puts "spares: $moved flops moved from [expr {[llength $lonely] / 2}] leaves of spares alone\
 to [dict size $targets], $resized of these upsized, $removed tree buffers removed"
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

proc spare_master {db name} {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "no cell $name for the spare groups"
    }
    return $master
}

# One group of spares: a tie cell, gates, the multiplexer (an AO22 whose
# B2 takes the select through its own inverter), and scan flops on the
# given clock and scan enable. Every free input is tied low.
proc create_spare_group {block name gates mux flop tie clock_net enable_net} {
    set db    [ord::get_db]
    set cells {}

    set tie_cell [odb::dbInst_create $block [spare_master $db $tie] ${name}_tie]
    set tie_net  [odb::dbNet_create $block ${name}_tied_low]
    foreach iterm [$tie_cell getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $tie_net
        }
    }
    lappend cells $tie_cell

    set index 0
    foreach {master count} $gates {
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block [spare_master $db $master] ${name}_gate_$index]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            lappend cells $inst
            incr index
        }
    }

    lassign $mux and_or_master inverter_master
    set and_or   [odb::dbInst_create $block [spare_master $db $and_or_master] ${name}_mux]
    set inverter [odb::dbInst_create $block [spare_master $db $inverter_master] ${name}_mux_select]
    set select_bar [odb::dbNet_create $block ${name}_mux_select_bar]
    foreach iterm [$inverter getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $select_bar
        }
    }
    foreach iterm [$and_or getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect [expr {[[$iterm getMTerm] getName] eq "B2" ? $select_bar : $tie_net}]
        }
    }
    lappend cells $and_or $inverter

    lassign $flop flop_master flop_count
    set flops {}
    for {set copy 0} {$copy < $flop_count} {incr copy} {
        set inst [odb::dbInst_create $block [spare_master $db $flop_master] ${name}_flop_$copy]
        [$inst findITerm D]   connect $tie_net
        [$inst findITerm SE]  connect $enable_net
        [$inst findITerm CLK] connect $clock_net
        lappend flops $inst
    }

    # The tree builder refuses a flop that may not be touched, so only the
    # logic is held.
    foreach inst $cells {
        $inst setDoNotTouch 1
    }
    $tie_net setDoNotTouch 1
    $select_bar setDoNotTouch 1
    return [concat $cells $flops]
}

# Cells of a group side by side in two rows from the anchor, so that the
# legalizer keeps them together.
proc place_spare_group {block cells x y} {
    set row_height [[lindex [$block getRows] 0] getSite]
    set row_height [$row_height getHeight]
    set widths [lmap inst $cells {[$inst getMaster] getWidth}]
    set half   [expr {[tcl::mathop::+ {*}$widths] / 2}]
    set cursor [expr {$x - $half / 2}]
    set offset 0
    set placed 0
    foreach inst $cells width $widths {
        if {$offset == 0 && $placed + $width > $half} {
            set offset $row_height
            set cursor [expr {$x - $half / 2}]
        }
        $inst setLocation [expr {int($cursor)}] [expr {int($y + $offset)}]
        $inst setPlacementStatus PLACED
        set cursor [expr {$cursor + $width}]
        set placed [expr {$placed + $width}]
    }
}

# A group whose anchor lies in a fence joins the fence's group, so that the
# legalizer does not push it out.
proc join_fence {block cells x y} {
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                foreach group [$region getGroups] {
                    foreach inst $cells {
                        $group addInst $inst
                    }
                    return
                }
            }
        }
    }
}

# Spare groups over every row, after global placement and before the chains
# are stitched, so that the spare flops join the chains of their domain.
# Where bare_flops is given, groups in a rectangle of rows that holds no
# register get that many flops instead: a change there has no register to
# mend, and a flop there would sit on a clock leaf of its own.
proc insert_spare_groups {prefix reach gates mux flop tie clock_port enable_port {bare_flops ""}} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set enable [[$block findBTerm $enable_port] getNet]
    set leaves [ungated_leaves $block $clock_port]

    set count      0
    set area       0.0
    set registered [dict create]
    foreach anchor [spare_anchors $block $reach] {
        lassign $anchor x y rectangle
        set group_flop $flop
        if {$bare_flops ne ""} {
            if {![dict exists $registered $rectangle]} {
                dict set registered $rectangle [holds_registers $block $rectangle $prefix]
            }
            if {![dict get $registered $rectangle]} {
                set group_flop [list [lindex $flop 0] $bare_flops]
            }
        }
        set cells [create_spare_group $block ${prefix}_$count $gates $mux $group_flop $tie \
                       [nearest_leaf $leaves $x $y] $enable]
        place_spare_group $block $cells $x $y
        join_fence $block $cells $x $y
        foreach inst $cells {
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
        incr count
    }

    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
            set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    dict for {rectangle held} $registered {
        if {!$held} {
            lassign $rectangle lx ly
            puts [format "spares: no register in the rows at (%.2f, %.2f), %d flops a group" \
                [expr {double($lx) / $dbu}] [expr {double($ly) / $dbu}] $bare_flops]
        }
    }
    puts [format "spares: %d groups, %.1f um2, %.2f%% of %.1f um2 of cells" \
        $count $area [expr {100.0 * $area / $cell_area}] $cell_area]
    return $count
}

# Once legal, the spares stay: the placement improver would draw the flops
# along their scan and clock nets, away from their group.
proc fix_spare_groups {prefix} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ${prefix}_* [$inst getName]]} {
            $inst setPlacementStatus FIRM
            incr count
        }
    }
    puts "spares: $count cells fixed"
}
