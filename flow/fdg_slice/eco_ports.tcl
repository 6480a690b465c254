# ==============================================================================
# eco_ports.tcl
# Buffers by the slice's output pins on the routed layout
# ==============================================================================

# A stage between routing and finish, for a configuration whose settings
# name output ports (pin_buffers: port pattern and buffer master). Each such
# port gets a buffer of its own beside its pin, so that the level above sees
# the buffer's edge at the pin and not the end of a long wire inside the
# slice. The buffers are legalized, and the nets whose pins were added or
# moved are routed again; the rest of the routing stays.

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/report.tcl
source $flow_dir/common/closure.tcl

set extraction_rules $platform_dir/rcx_patterns.rules

if {![info exists pin_buffers]} {
    error "eco_ports: the settings name no pin_buffers"
}

load_fast_corner
load_stage route
read_built_constraints
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc cell_locations {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

estimate_parasitics -placement
set slack_before [worst_slack -max -scene slow]

# ------------------------------------------------------------------------------
# Buffers
# ------------------------------------------------------------------------------

global_route -start_incremental

set places_before [cell_locations]
set touched [dict create]
foreach {pattern master} $pin_buffers {
    foreach port [get_ports $pattern] {
        set name  [get_full_name $port]
        set bterm [$block findBTerm $name]
        set box   [$bterm getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
        set driver_net [$bterm getNet]
        insert_buffer -buffer_cell $master -net [get_nets -of_objects $port] -location [list $x $y] \
            -buffer_name pin_buffer -net_name pin_net
        dict set touched [$driver_net getName] 1
        dict set touched [[$bterm getNet] getName] 1
        puts "eco: $name buffered by $master at ([format %.2f $x], [format %.2f $y])"
    }
}

detailed_placement
check_placement -verbose

# Nets of the cells that the legalizer moved lose their wires too.
set places_after [cell_locations]
set moved 0
dict for {name place} $places_after {
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
        incr moved
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    }
}
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: $moved cells added or moved, [dict size $touched] nets to route"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -end_incremental
detailed_route \
    -output_drc           $results_dir/reports/eco_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    [lindex [split $signal_layers -] 1] \
    -verbose              1

detailed_route -check_only -output_drc $results_dir/reports/eco_drc_check.rpt
set router_markers [marker_count $results_dir/reports/eco_drc_check.rpt]
set antenna_faults [check_antennas -report_file $results_dir/reports/eco_antennas.rpt]

save_stage eco

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $extraction_rules
write_spef $results_dir/eco.spef
read_spef $results_dir/eco.spef
puts [format "eco: worst setup %.1f ps before on the placement estimate, %.1f ps after on the extracted wires" \
    $slack_before [worst_slack -max -scene slow]]

report_stage eco
write_stage_summary eco [list router_markers $router_markers antenna_faults $antenna_faults \
                              cells_moved $moved nets_routed [dict size $touched]]
