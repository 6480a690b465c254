# ==============================================================================
# floorplan.tcl
# Slice outline, banks, lane fences, taps and pins
# ==============================================================================

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/floorplan_utils.tcl
source $flow_dir/common/scan.tcl

read_verilog $netlist
link_design  $design
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Late-change nets
# ------------------------------------------------------------------------------

# A kept net that A0 leaves without a load gets the x2 LVT twin of its
# gate, held through the repairs, since the late change adds a wire across
# the slice to it and the repairs size a gate that drives nothing down.
foreach pattern $late_change_nets {
    set found 0
    foreach net [$block getNets] {
        if {![string match $pattern [string map {\\ ""} [$net getName]]]} {
            continue
        }
        $net setDoNotTouch 1
        incr found
        set driver NULL
        set loads  0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$driver eq "NULL" || $loads > 0 ||
            ![regexp {^([A-Z0-9]+)x[0-9a-z]+_ASAP7_75t_[A-Z]+$} [[$driver getMaster] getName] -> function]} {
            continue
        }
        set twin [[ord::get_db] findMaster ${function}x2_ASAP7_75t_L]
        if {$twin ne "NULL"} {
            $driver swapMaster $twin
            $driver setDoNotTouch 1
        }
    }
    if {$found == 0} {
        error "no net $pattern"
    }
}

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

# Synthesis gives plain flops only. Their scan twins go in ahead of the
# outline, so that the core and the fences are sized with their area.
swap_scan_flops $plain_flop_pattern $scan_flop_prefix $scan_enable_port

# ------------------------------------------------------------------------------
# Outline from the netlist's area
# ------------------------------------------------------------------------------

set banks      {}
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] eq $bank_master} {
            lappend banks [$inst getName]
        }
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set banks [lsort -dictionary $banks]

lassign $core_margin margin_bottom margin_top margin_left margin_right

# A configuration that replaces another layout as it stands takes that
# layout's die from its floorplan (outline_def in its settings), and later
# its pin map.
if {[info exists outline_def]} {
    set pin_map     [read_def_pin_map $outline_def]
    lassign [dict get $pin_map die] die_lx die_ly die_ux die_uy
    set core_width  [expr {$die_ux - $die_lx - $margin_left - $margin_right}]
    set core_height [expr {$die_uy - $die_ly - $margin_bottom - $margin_top}]
} elseif {[info exists die_size]} {
    lassign $die_size fixed_width fixed_height
    set core_width  [expr {round(($fixed_width - $margin_left - $margin_right) / $width_grid) * $width_grid}]
    set core_height [expr {round(($fixed_height - $margin_bottom - $margin_top) / $height_grid) * $height_grid}]
} else {
    set core_area   [expr {($cell_area + $macro_area) / $target_utilization}]
    set core_width  [expr {ceil(sqrt($core_area * $aspect_ratio) / $width_grid) * $width_grid}]
    set core_height [expr {ceil($core_area / $core_width / $height_grid) * $height_grid}]
}

set die_width  [expr {$margin_left + $core_width + $margin_right}]
set die_height [expr {$margin_bottom + $core_height + $margin_top}]
set core_lx    $margin_left
set core_ly    $margin_bottom
set core_ux    [expr {$core_lx + $core_width}]
set core_uy    [expr {$core_ly + $core_height}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy] \
    -site      asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Banks
# ------------------------------------------------------------------------------

# The west column takes the first half of the lanes, and the middle lane too
# when the count is odd; the east column takes the rest. Lanes count from
# the south, and each column is centred on the core's height, so that every
# bank's pin edge lies near the middle rows that lead to the south pins and
# the north outputs. The pins lie on the macro's west edge, so the west
# column is mirrored to face them to the centre.
set bank_width   [expr {double([[[$block findInst [lindex $banks 0]] getMaster] getWidth]) / $dbu}]
set bank_height  [expr {double([[[$block findInst [lindex $banks 0]] getMaster] getHeight]) / $dbu}]
set west_count   [expr {([llength $banks] + 1) / 2}]
set column_banks [list $west_count [expr {[llength $banks] - $west_count}]]
set bank_gap     [expr {$bank_gap_tracks * double([[[$block getTech] findLayer M4] getPitch]) / $dbu}]
set bank_step    [expr {$bank_height + $bank_gap}]

set lane_prefixes {}
set index 0
foreach bank $banks {
    set column   [expr {$index < $west_count ? 0 : 1}]
    set row      [expr {$column == 0 ? $index : $index - $west_count}]
    set stack    [expr {[lindex $column_banks $column] * $bank_step - $bank_gap}]
    set stack_ly [row_and_track_grid [expr {$core_ly + ($core_height - $stack) / 2}] $core_ly 0.27 0.048]
    set y        [expr {$stack_ly + $row * $bank_step}]
    if {$column == 0} {
        place_macro -macro_name $bank -location [list $core_lx $y] -orientation MY -exact
    } else {
        place_macro -macro_name $bank -location [list [expr {$core_ux - $bank_width}] $y] \
            -orientation R0 -exact
    }
    [$block findInst $bank] setPlacementStatus FIRM
    lappend lane_prefixes [join [lrange [split $bank ./] 0 end-2] .]
    incr index
}

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------

tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -halo_width_x   $bank_halo \
    -halo_width_y   $bank_halo

# ------------------------------------------------------------------------------
# Lane fences
# ------------------------------------------------------------------------------

# Each lane's registers, which keep its name, and the logic that feeds them
# sit in a box against the bank's pin edge, as wide as they need at the lane
# density.
if {$lane_fence} {
    set lane 0
    foreach bank $banks prefix $lane_prefixes {
        set lane_cells [with_fanin_logic [cells_under [list $prefix]]]
        set box        [[$block findInst $bank] getBBox]
        set fence_ly   [expr {double([$box yMin]) / $dbu}]
        set fence_uy   [expr {double([$box yMax]) / $dbu}]
        set width      [expr {[cells_area $lane_cells] / $lane_density / ($fence_uy - $fence_ly)}]
        if {[[$block findInst $bank] getOrient] eq "MY"} {
            set fence_lx [expr {double([$box xMax]) / $dbu + $bank_halo}]
            set fence_ux [expr {$fence_lx + $width}]
        } else {
            set fence_ux [expr {double([$box xMin]) / $dbu - $bank_halo}]
            set fence_lx [expr {$fence_ux - $width}]
        }
        fence_cells lane_$lane $lane_cells $fence_lx $fence_ly $fence_ux $fence_uy
        incr lane
    }
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# The north outputs are spread evenly over the width in word order, so that
# the top's port buffers above them line up with the slices' own pins.
set north_names {}
foreach pattern $north_ports {
    foreach port [get_ports $pattern] {
        lappend north_names [get_full_name $port]
    }
}
spread_pins [order_by_bus_position $north_names] $pin_layer_north \
    [expr {$core_lx + $north_pin_margin}] [expr {$core_ux - $north_pin_margin}] $die_height

# The clock enters at the centre of the south edge, the other inputs and
# outputs beside it.
set centre_x [expr {$die_width / 2}]
place_pin -pin_name $clock_port -layer $pin_layer_south \
    -location [list $centre_x 0] -force_to_die_boundary

set south_names {}
foreach pattern $south_ports {
    foreach port [get_ports $pattern] {
        set name [get_full_name $port]
        if {$name ne $clock_port} {
            lappend south_names $name
        }
    }
}
set south_span [expr {1.2 * [llength $south_names] * $south_pin_tracks * 0.048}]
set_io_pin_constraint -pin_names $south_names \
    -region [format "bottom:%.3f-%.3f" [expr {$centre_x - $south_span / 2}] [expr {$centre_x + $south_span / 2}]]
place_pins \
    -hor_layers    M4 \
    -ver_layers    $pin_layer_south \
    -min_distance  $south_pin_tracks \
    -min_distance_in_tracks \
    -exclude       left:* \
    -exclude       right:* \
    -exclude       top:*

if {[info exists pin_map]} {
    apply_pin_map $pin_map
}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

source $flow_dir/$design/pdn.tcl

save_stage floorplan
