# ==============================================================================
# closure.tcl
# Corners, bank clocks and stage summaries after placement
# ==============================================================================

# ------------------------------------------------------------------------------
# Settings after placement
# ------------------------------------------------------------------------------

# The platform prices clock wires at the lower layers' resistance; the tree
# runs on M5.
set clock_rc_layer      M5

# Hold is repaired to this much beyond the 10 ps uncertainty before
# routing, which took about 5 ps of it back. Most scan links meet hold by 10
# to 15 ps, so each ps more costs some 300 cells. The delay cells, barred
# with the other weak cells, pad hold with half the cells that buffers take.
set hold_margin         10
set hold_cells          {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# The session holds the slow corner's views from the setup. The fast views
# are read beside them and each set becomes a scene, so that setup is timed
# at the slow corner and hold at both. A block's view named for the slow
# corner has a fast twin beside it; a view without a corner (the banks'
# typical one) serves both.
proc load_fast_corner {} {
    set slow_libraries [lmap library [get_libs *] {get_name $library}]
    foreach vt $::vt_list {
        foreach file [kit_liberty_files $::lib_dir $vt FF] {
            read_liberty $file
        }
    }
    foreach view $::macro_views {
        set file [lindex $view 1]
        set twin [string map [list _$::corner.lib _FF.lib] $file]
        if {$twin ne $file} {
            read_liberty $twin
        }
    }
    set fast_libraries {}
    foreach library [get_libs *] {
        set name [get_name $library]
        if {$name ni $slow_libraries || ![regexp {_SS(_|$)} $name]} {
            lappend fast_libraries $name
        }
    }
    define_scene slow -liberty $slow_libraries
    define_scene fast -liberty $fast_libraries
}

# Constraints as sign-off reads them once the tree stands: the port budgets
# then count from the registers' mean clock arrival.
proc read_built_constraints {} {
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layer $::clock_rc_layer
}

# Slew and load repair with the held mode inputs free, as pairs of port
# and value. Their case analysis leaves the nets behind them without a slew,
# so the repair passed an overloaded scan enable branch that sign-off
# judges in every mode.
proc repair_design_unheld {held_values} {
    foreach {port value} $held_values {
        unset_case_analysis [get_ports $port]
    }
    repair_design
    foreach {port value} $held_values {
        set_case_analysis $value [get_ports $port]
    }
}

# Hold repair to the margin, with the delay cells
proc repair_hold {} {
    unset_dont_use [get_lib_cells $::hold_cells]
    repair_timing -hold -hold_margin $::hold_margin
    set_dont_use [get_lib_cells $::hold_cells]
}

# ------------------------------------------------------------------------------
# Late-change paths
# ------------------------------------------------------------------------------

# The bank grant's ends and the visit strobe's registers, on a level whose
# settings name them, for the hooks that keep their slack for the
# late-change logic through every repair.
proc find_late_change_paths {} {
    set ::grant_ends      {}
    set ::visit_registers {}
    if {![info exists ::grant_pins] || ![info exists ::visit_pattern]} {
        return
    }
    set banks [get_cells -hierarchical -filter "ref_name == $::bank_master"]
    foreach pin [get_pins -of_objects $banks] {
        foreach pattern $::grant_pins {
            if {[string match $pattern [get_property $pin lib_pin_name]]} {
                lappend ::grant_ends $pin
            }
        }
    }
    foreach cell [all_registers -cells] {
        if {[string match $::visit_pattern [get_full_name $cell]]} {
            lappend ::visit_registers $cell
        }
    }
}

# ------------------------------------------------------------------------------
# Bank clocks
# ------------------------------------------------------------------------------

# The tree builder would give the banks a macro tree of their own, clocked
# well apart from their registers. Their clock pins leave the net before the
# tree is built and join the register tree after it.
proc detach_bank_clocks {bank_master clock_pin} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $bank_master} {
            continue
        }
        set iterm [$inst findITerm $clock_pin]
        $iterm disconnect
        lappend detached $iterm
    }
    return $detached
}

# A net that the clock port reaches through buffers alone, no clock gate
proc ungated_clock_net {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return 1
            }
        }
        set source NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source [$iterm getInst]
            }
        }
        if {$source eq "NULL" || ![string match BUF* [[$source getMaster] getName]]} {
            return 0
        }
        set net [[$source findITerm A] getNet]
    }
    return 0
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each bank clock pin joins the net ahead of the leaf buffer that stands
# nearest, among the ungated leaves that clock flops only, through a buffer
# of its own beside the pin, which keeps the edge sharp at
# the end of the long M4 pin. The bank then takes its edge about when its
# registers do.
proc attach_bank_clocks {detached buffer_master} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        set driver NULL
        set flop_sinks 0
        set other_sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[[$iterm getMTerm] getName] eq "CLK" &&
                      ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                incr flop_sinks
            } else {
                incr other_sinks
            }
        }
        if {$driver eq "NULL" || $flop_sinks == 0 || $other_sinks > 0} {
            continue
        }
        set buffer [$driver getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} {
            continue
        }
        set input [$buffer findITerm A]
        if {[ungated_clock_net [$input getNet]]} {
            lappend leaves [list [$input getNet] {*}[iterm_centre $input]]
        }
    }
    if {[llength $leaves] == 0} {
        error "no leaf net of the clock tree found"
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach iterm $detached {
        lassign [iterm_centre $iterm] x y
        set best    ""
        set nearest inf
        foreach leaf $leaves {
            lassign $leaf net leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance < $nearest} {
                set nearest $distance
                set best    $net
            }
        }
        $iterm connect $best
        set bank [[$iterm getInst] getName]
        set pin  [get_pins -of_objects [get_cells $bank] -filter "lib_pin_name == [[$iterm getMTerm] getName]"]
        insert_buffer -buffer_cell $buffer_master -load_pins $pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name bank_clock -net_name bank_clock
        puts [format "clock: %s/%s on %s by its own buffer, %.1f um from the leaf buffer" \
            $bank [[$iterm getMTerm] getName] [$best getName] [expr {$nearest / double($dbu)}]]
    }
}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Every input that switches meets a buffer or a register first, as sign-off
# asks. Placement buffers the inputs whose loads break a limit; this buffers
# those that still reach logic, clocks and held mode inputs aside.
proc buffer_bare_inputs {buffer_master held_ports} {
    set skipped $held_ports
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend skipped [get_full_name $source]
        }
    }
    set buffered {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in $skipped} {
            continue
        }
        set bare 0
        foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {![get_property $cell is_sequential] && ![get_property $cell is_buffer] &&
                ![get_property $cell is_macro]} {
                set bare 1
            }
        }
        if {$bare} {
            insert_buffer -buffer_cell $buffer_master -net [get_nets -of_objects $port] \
                -buffer_name port_buffer -net_name port_net
            lappend buffered $name
        }
    }
    puts "ports: [llength $buffered] inputs buffered: $buffered"
}

# ------------------------------------------------------------------------------
# Stage summary
# ------------------------------------------------------------------------------

# Markers in a report of the router's checker
proc marker_count {report} {
    set count 0
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $file
    return $count
}

# Tracks over the adjusted capacity, summed over the gcell edges of a
# congestion report.
proc congestion_overflow {report} {
    set overflow 0
    if {![file exists $report]} {
        return $overflow
    }
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[regexp {congestion:(\d+)} $line -> tracks]} {
            incr overflow $tracks
        }
    }
    close $file
    return $overflow
}

proc core_utilization {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set used  0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            continue
        }
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    return [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
}

proc cell_area {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set area  0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
            continue
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

# Setup at the slow corner and hold at both, the late-change paths' setup,
# and the figures that a stage adds (overflow, router markers) as name and
# value pairs.
proc write_stage_summary {stage {figures {}}} {
    set file [open $::results_dir/reports/$stage.summary w]
    puts $file [format "%-20s%.1f" setup_slack_ps   [worst_slack -max -scene slow]]
    puts $file [format "%-20s%.1f" setup_tns_ps     [total_negative_slack -max]]
    puts $file [format "%-20s%.1f" hold_slack_slow  [worst_slack -min -scene slow]]
    puts $file [format "%-20s%.1f" hold_slack_fast  [worst_slack -min -scene fast]]
    puts $file [format "%-20s%.1f" hold_tns_ps      [total_negative_slack -min]]
    if {[info exists ::grant_ends] && [llength $::grant_ends] > 0} {
        puts $file [format "%-20s%s" grant_slack_ps [worst_slack_to   $::grant_ends]]
        puts $file [format "%-20s%s" visit_slack_ps [worst_slack_from $::visit_registers]]
    }
    puts $file [format "%-20s%.1f" cell_area_um2    [cell_area]]
    puts $file [format "%-20s%.1f" utilization_pct  [core_utilization]]
    foreach {name value} $figures {
        puts $file [format "%-20s%s" $name $value]
    }
    close $file
}
