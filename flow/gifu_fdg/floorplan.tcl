# ==============================================================================
# floorplan.tcl
# Top outline, slice row, taps and pins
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
# Scan flops
# ------------------------------------------------------------------------------

# Synthesis gives plain flops only. Their scan twins go in ahead of the
# outline, so that the core and the fences are sized with their area.
swap_scan_flops $plain_flop_pattern $scan_flop_prefix $scan_enable_port

# ------------------------------------------------------------------------------
# Outline from the slice row
# ------------------------------------------------------------------------------

set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        lappend slices [$inst getName]
    }
}
set slices [lsort -dictionary $slices]

set master        [[ord::get_db] findMaster $slice_master]
set slice_width   [expr {double([$master getWidth]) / $dbu}]
set slice_height  [expr {double([$master getHeight]) / $dbu}]
set slice_pitch   [expr {floor(($slice_width + $slice_channel_max) / $slice_grid + 1e-6) * $slice_grid}]
set channel       [expr {$slice_pitch - $slice_width}]
set slice_count   [llength $slices]

lassign $core_margin margin_bottom margin_top margin_left margin_right
set core_width  [expr {$slice_count * $slice_width + ($slice_count - 1) * $channel}]
set core_height [expr {$south_strip_height + $slice_height + $north_rows_height}]
set die_width   [expr {$margin_left + $core_width + $margin_right}]
set die_height  [expr {$margin_bottom + $core_height + $margin_top}]
set core_lx     $margin_left
set core_ly     $margin_bottom
set core_ux     [expr {$core_lx + $core_width}]
set core_uy     [expr {$core_ly + $core_height}]

puts [format "floorplan: %d slices of %.3f x %.3f um, channel %.3f um, die %.3f x %.3f um" \
    $slice_count $slice_width $slice_height $channel $die_width $die_height]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy] \
    -site      asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Slices
# ------------------------------------------------------------------------------

# One row, west to east, on top of the south strip.
set slice_ly [expr {$core_ly + $south_strip_height}]
set index 0
foreach slice $slices {
    place_macro -macro_name $slice \
        -location [list [expr {$core_lx + $index * $slice_pitch}] $slice_ly] \
        -orientation R0 -exact
    [$block findInst $slice] setPlacementStatus FIRM
    incr index
}

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------

# The channels get no rows: they carry only the top's straps.
tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -halo_width_x   [expr {$channel / 2}] \
    -halo_width_y   $slice_row_gap

# ------------------------------------------------------------------------------
# Strip groups
# ------------------------------------------------------------------------------

set strip_ly     $core_ly
set strip_uy     [expr {$core_ly + $south_strip_height - $slice_row_gap}]
set strip_height [expr {$strip_uy - $strip_ly}]

set west_cells [with_fanin_logic [cells_under $west_modules]]
set west_ux    [expr {$core_lx + [cells_area $west_cells] / $group_density / $strip_height}]
fence_cells west $west_cells $core_lx $strip_ly $west_ux $strip_uy

set centre_cells [with_fanin_logic [cells_under $centre_modules]]
set centre_half  [expr {[cells_area $centre_cells] / $group_density / $strip_height / 2}]
set centre_x     [expr {$die_width / 2}]
fence_cells centre $centre_cells [expr {$centre_x - $centre_half}] $strip_ly \
    [expr {$centre_x + $centre_half}] $strip_uy
set taken [list [list $core_lx $west_ux] \
               [list [expr {$centre_x - $centre_half}] [expr {$centre_x + $centre_half}]]]

# Each half's broadcast stage and reset register stand halfway between the
# centre group and the outer slice's strip stage. From the centre, the hop to
# slice 0 or 7 would exceed what a wire crosses in one cycle.
set outer_west_x [expr {$core_lx + $slice_width / 2}]
set outer_east_x [expr {$core_lx + ($slice_count - 1) * $slice_pitch + $slice_width / 2}]
foreach side {west east} outer_x [list $outer_west_x $outer_east_x] {
    set cells    [with_fanin_logic [cells_under [set ${side}_quarter_cells]]]
    set half     [expr {[cells_area $cells] / $group_density / $strip_height / 2}]
    set quarter  [expr {($centre_x + $outer_x) / 2}]
    fence_cells ${side}_quarter $cells [expr {$quarter - $half}] $strip_ly \
        [expr {$quarter + $half}] $strip_uy
    lappend taken [list [expr {$quarter - $half}] [expr {$quarter + $half}]]
}

# Each strip stage stays under its slice's south pins, as wide as it needs
# at the group density, moved into the part of the slice's span that no
# other group holds. The rest of the strip stays open for the cells that
# join no group, such as repair buffers.
set stage_prefixes [dict create]
foreach inst [$block getInsts] {
    if {[regexp $strip_stage_pattern [$inst getName] -> prefix index]} {
        dict set stage_prefixes $index $prefix
    }
}
dict for {index prefix} $stage_prefixes {
    set slice_box [[$block findInst [lindex $slices $index]] getBBox]
    set slice_lx  [expr {double([$slice_box xMin]) / $dbu}]
    set slice_ux  [expr {double([$slice_box xMax]) / $dbu}]
    lassign [widest_free_span $slice_lx $slice_ux $taken] span_lx span_ux
    set cells     [with_fanin_logic [cells_under [list $prefix]]]
    set width     [expr {min([cells_area $cells] / $group_density / $strip_height, $span_ux - $span_lx)}]
    set stage_lx  [expr {($slice_lx + $slice_ux - $width) / 2}]
    set stage_lx  [expr {min(max($stage_lx, $span_lx), $span_ux - $width)}]
    fence_cells strip_stage_$index $cells $stage_lx $strip_ly [expr {$stage_lx + $width}] $strip_uy
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Each north output stands straight above the slice pin that drives it,
# found through any buffers in between.
proc slice_pin_x {port_name} {
    set block [ord::get_db_block]
    set net   [[$block findBTerm $port_name] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq $::slice_master} {
            set box [$driver getBBox]
            return [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
        }
        set inputs [lsearch -all -inline -not [lmap iterm [$inst getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

foreach pattern $north_ports {
    foreach port [get_ports $pattern] {
        set name [get_full_name $port]
        set x    [slice_pin_x $name]
        if {$x eq ""} {
            error "no slice pin drives $name"
        }
        place_pin -pin_name $name -layer $pin_layer_north \
            -location [list $x $die_height] -force_to_die_boundary
    }
}

set centre_x [expr {$die_width / 2}]
place_pin -pin_name $clock_port -layer [lindex $pin_layers_south 0] \
    -location [list $centre_x 0] -force_to_die_boundary

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            set name [get_full_name $port]
            if {$name ne $::clock_port} {
                lappend names $name
            }
        }
    }
    return $names
}

set_io_pin_constraint -pin_names [port_names $west_ports] \
    -region [format "left:%.3f-%.3f" $core_ly [expr {$core_ly + $south_strip_height}]]
set_io_pin_constraint -pin_names [port_names $centre_ports] \
    -region [format "bottom:%.3f-%.3f" [expr {$centre_x - $centre_span / 2}] [expr {$centre_x + $centre_span / 2}]]
set_io_pin_constraint -pin_names [port_names $south_ports] -region bottom:*

place_pins \
    -hor_layers    $pin_layers_west \
    -ver_layers    $pin_layers_south \
    -min_distance  $pin_tracks \
    -min_distance_in_tracks \
    -exclude       right:* \
    -exclude       top:*

# A configuration that replaces another layout as it stands takes that
# layout's pin map from its floorplan (outline_def in its settings); the die
# follows from the slices.
if {[info exists outline_def]} {
    set pin_map [read_def_pin_map $outline_def]
    foreach have [list 0.0 0.0 $die_width $die_height] want [dict get $pin_map die] {
        if {abs($have - $want) > 0.0005} {
            error "floorplan: die [list 0 0 $die_width $die_height] against [dict get $pin_map die] of $outline_def"
        }
    }
    apply_pin_map $pin_map
}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

source $flow_dir/$design/pdn.tcl

save_stage floorplan
