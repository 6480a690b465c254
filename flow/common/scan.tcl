# ==============================================================================
# scan.tcl
# Scan flop swap and chain stitching by location
# ==============================================================================

# ------------------------------------------------------------------------------
# Flop swap
# ------------------------------------------------------------------------------

# Each plain flop becomes its scan twin of the same drive and Vt, under the
# same name, with SE on the scan enable. The twins have other pins, so the
# instance is made anew rather than swapped in place.
proc swap_scan_flops {plain_pattern scan_prefix enable_port} {
    set block  [ord::get_db_block]
    set db     [ord::get_db]
    set enable [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp $plain_pattern $master_name -> twin_suffix]} {
            continue
        }
        set twin [$db findMaster $scan_prefix$twin_suffix]
        if {$twin eq "NULL"} {
            error "no scan twin of $master_name"
        }
        set name [$inst getName]
        set nets [dict create]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SE] connect $enable
        incr swapped
    }
    puts "scan: $swapped flops swapped for scan flops"
    return $swapped
}

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------

# The clock port behind a clock pin, followed back through buffers and
# clock gates.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set source [$driver getInst]
        set clock  [$source findITerm CLK]
        if {$clock ne "NULL" && [string match ICG* [[$source getMaster] getName]]} {
            set net [$clock getNet]
            continue
        }
        set inputs [lmap other [$source getITerms] {
            expr {[$other isInputSignal] ? $other : [continue]}}]
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_centre {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return {0 0}
}

# Units in a serpentine over bands across the longer side of their bounding
# box, starting from the band nearest the given point. A unit is a list
# of flops that stay together; its first flop gives its place.
proc serpentine {units band start} {
    if {[llength $units] == 0} {
        return {}
    }
    set xs [lmap unit $units {lindex [inst_centre [lindex $unit 0]] 0}]
    set ys [lmap unit $units {lindex [inst_centre [lindex $unit 0]] 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width > $height} {
        set across 0
        set along  1
    } else {
        set across 1
        set along  0
    }
    set low  [tcl::mathfunc::min {*}[expr {$across ? $ys : $xs}]]
    set high [tcl::mathfunc::max {*}[expr {$across ? $ys : $xs}]]
    set from_high [expr {abs([lindex $start $across] - $high) < abs([lindex $start $across] - $low)}]

    set keyed {}
    foreach unit $units {
        set place [inst_centre [lindex $unit 0]]
        set index [expr {int(([lindex $place $across] - $low) / $band)}]
        if {$from_high} {
            set index [expr {-$index}]
        }
        lappend keyed [list $index [lindex $place $along] $unit]
    }
    set ordered {}
    set bands [dict create]
    foreach entry $keyed {
        dict lappend bands [lindex $entry 0] $entry
    }
    set turn 0
    foreach index [lsort -integer [dict keys $bands]] {
        set entries [lsort -real -index 1 [dict get $bands $index]]
        if {$turn % 2} {
            set entries [lreverse $entries]
        }
        foreach entry $entries {
            lappend ordered [lindex $entry 2]
        }
        incr turn
    }
    return $ordered
}

# Units cut into count groups of near-equal flop counts, west to east.
proc split_west_to_east {units count} {
    set keyed [lmap unit $units {list [lindex [inst_centre [lindex $unit 0]] 0] $unit}]
    set sorted [lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}]
    set total 0
    foreach unit $sorted {
        incr total [llength $unit]
    }
    set groups {}
    set group  {}
    set filled 0
    set index  0
    foreach unit $sorted {
        lappend group $unit
        incr filled [llength $unit]
        if {$index < $count - 1 && $filled >= ($index + 1) * double($total) / $count} {
            lappend groups $group
            set group {}
            incr index
        }
    }
    lappend groups $group
    while {[llength $groups] < $count} {
        lappend groups {}
    }
    return $groups
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

proc net_of_bterm {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# chains: a list of {clock_port {scan_in scan_out} ...}, one entry for each
# domain. Each domain's flops are cut into as many location groups as it
# has chains, west to east, and stitched in a serpentine from the scan
# input's side. A synchronizer's first stage is followed at once by its
# second, so that its output reaches no other flop and no chain ends on it.
proc stitch_scan_chains {chains scan_pattern first_stage_pattern band buffer_master} {
    set block [ord::get_db_block]
    set db    [ord::get_db]

    set flops_by_domain [dict create]
    set flop_names [dict create]
    foreach inst [$block getInsts] {
        if {![string match $scan_pattern [[$inst getMaster] getName]]} {
            continue
        }
        set domain [clock_root [$inst findITerm CLK]]
        dict lappend flops_by_domain $domain $inst
        dict set flop_names [$inst getName] $inst
    }
    foreach domain [dict keys $flops_by_domain] {
        if {$domain ni [lmap entry $chains {lindex $entry 0}]} {
            error "[llength [dict get $flops_by_domain $domain]] scan flops on clock '$domain', which has no chain"
        }
    }

    foreach entry $chains {
        set ports [lassign $entry domain]
        set flops [expr {[dict exists $flops_by_domain $domain] ? [dict get $flops_by_domain $domain] : {}}]

        set second_stages [dict create]
        foreach inst $flops {
            set name [$inst getName]
            if {[regexp $first_stage_pattern $name]} {
                set partner [string map {stage_1 stage_2} $name]
                if {![dict exists $flop_names $partner]} {
                    error "no second stage beside $name"
                }
                dict set second_stages $name $partner
            }
        }
        set units {}
        foreach inst $flops {
            set name [$inst getName]
            if {$name in [dict values $second_stages]} {
                continue
            }
            if {[dict exists $second_stages $name]} {
                lappend units [list $inst [dict get $flop_names [dict get $second_stages $name]]]
            } else {
                lappend units [list $inst]
            }
        }

        set port_pairs [lsort -real -index 0 [lmap pair $ports {
            list [lindex [bterm_centre [$block findBTerm [lindex $pair 0]]] 0] $pair}]]
        set groups [split_west_to_east $units [llength $port_pairs]]

        foreach port_entry $port_pairs group $groups {
            lassign [lindex $port_entry 1] scan_in scan_out
            set start [bterm_centre [$block findBTerm $scan_in]]
            set net   [net_of_bterm $block $scan_in]
            set last  ""
            set length 0
            foreach unit [serpentine $group $band $start] {
                foreach inst $unit {
                    [$inst findITerm SI] connect $net
                    set net  [output_net $block $inst QN]
                    set last $inst
                    incr length
                }
            }

            # The scan output's old driver, a tie or a buffer of one, gives
            # way to a buffer from the chain's end.
            set out_net [net_of_bterm $block $scan_out]
            foreach iterm [$out_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                    $iterm disconnect
                    set unused 1
                    foreach other [$driver getITerms] {
                        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                            set unused 0
                        }
                    }
                    if {$unused} {
                        odb::dbInst_destroy $driver
                    }
                }
            }
            set buffer_name [regsub -all {\[(\d+)\]} $scan_out {_\1}]_buffer
            set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] $buffer_name]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $out_net
            if {$last ne ""} {
                lassign [inst_centre $last] x y
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
            }
            puts "scan: chain $scan_in to $scan_out on $domain, $length flops"
        }
    }
}
