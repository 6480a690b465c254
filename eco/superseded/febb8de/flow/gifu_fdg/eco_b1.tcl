# ==============================================================================
# eco_b1.tcl
# Top B1 sticky underrun flags in STATUS on spares
# ==============================================================================

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/report.tcl
source $flow_dir/common/closure.tcl
source $flow_dir/common/eco.tcl

# ------------------------------------------------------------------------------
# ECO settings
# ------------------------------------------------------------------------------

set start_dir           [env_or START_DIR $project_dir/build/$design/pnr]
set filler_cells        {FILLER FILLERxp5}
set extraction_rules    $platform_dir/rcx_patterns.rules
set slice_count         8

file mkdir $results_dir/reports

# ------------------------------------------------------------------------------
# A0 database
# ------------------------------------------------------------------------------

# The slices come in as their B1 views (SLICE_DIR), whose abstract is the
# A0 one.
load_fast_corner
read_db $start_dir/final.odb
read_built_constraints

read_spef $start_dir/final.spef
set slack_before [format "%.1f" [worst_slack -max -scene slow]]
puts "eco: A0 worst setup slack: $slack_before ps"

set places_before [cell_places]
set wires_before  [wire_signatures]

# ------------------------------------------------------------------------------
# Signals
# ------------------------------------------------------------------------------

# The STATUS write strobe is the AND3 that A0 forms for the DROP bits from
# the access strobe, the held write bit and the address decode: the one of
# those AND3s that feeds the DROP_FULL flag's next state, an AO331 behind
# an inverter. The core reset is the register file's own reset register,
# after its inverter.
set access_valid [gate_after [register_output_n u_apb_bridge.access_valid] INV* {}]
set hold_write   [gate_after [register_output_n u_apb_bridge.hold_write] INV* {}]
set drop_next    [driver_instance [[[register_instance u_regfile.drop_full] findITerm D] getNet]]
set drop_next    [driver_instance [[$drop_next findITerm A] getNet]]
set drop_inputs  [lmap pin [$drop_next getITerms] {$pin getNet}]
set status_clear {}
foreach iterm [logic_loads $access_valid] {
    set inst [$iterm getInst]
    set net  [[output_iterm $inst] getNet]
    if {[string match AND3* [[$inst getMaster] getName]] &&
        [lsearch [lmap pin [$inst getITerms] {$pin getNet}] $hold_write] >= 0 &&
        [lsearch $drop_inputs $net] >= 0} {
        lappend status_clear $net
    }
}
if {[llength $status_clear] != 1} {
    error "[llength $status_clear] write strobes of the status register"
}

set signals [dict create]
dict set signals status_clear [lindex $status_clear 0]
dict set signals reset_n      [gate_after [register_output_n u_regfile.reset_n] INV* {}]

# Each read data register takes the read data through an AO32,
# load & (request & ~hold_write & select) & data | ~load & held. Bit 16
# reads the live spare status, and its select term is the STATUS read;
# the load term is the input that bits 8 and 16 share.
proc read_data_gate {bit} {
    set gate [driver_instance [[[register_instance u_apb_bridge.core_read_data\[$bit\]] findITerm D] getNet]]
    if {![string match AO32* [[$gate getMaster] getName]]} {
        error "core_read_data\[$bit\] is not loaded through an AO32"
    }
    return $gate
}
set spare_read  [read_data_gate 16]
set shared      [lmap pin {A1 A2 A3} {[[read_data_gate 8] findITerm $pin] getNet}]
set read_load   {}
foreach pin {A1 A2 A3} {
    set net [[$spare_read findITerm $pin] getNet]
    if {$net in $shared} {
        lappend read_load $net
    } elseif {[string match AND2* [[[driver_instance $net] getMaster] getName]]} {
        dict set signals status_read $net
    }
}
if {[llength $read_load] != 1 || ![dict exists $signals status_read]} {
    error "no load and STATUS read terms in the read data of bit 16"
}
dict set signals read_load [lindex $read_load 0]

# ------------------------------------------------------------------------------
# Gate mapping
# ------------------------------------------------------------------------------

global_route -start_incremental

# One group a flag beside the register file, whose first flop holds the
# flag of slice s. Its event is spare_status[2s], a STATUS write with held
# write data bit 8+s clears it, the core reset clears it, and an event in
# the clearing cycle wins:
#   flag_next = reset_n & (event | flag & ~(status_clear & write_data)).
# The read data register of bit 8+s gains the STATUS read of the flag:
#   read_next = read_next_a0 | status_capture & flag.
#
#   role        function  output          inputs
set flag_gates {
    gate_5      NOR2      clear           {A status_clear_n B write_data_n}
    gate_6      NOR2      keep            {A flag_n B clear}
    gate_0      INV       keep_n          {A keep}
    gate_3      NAND2     flag_set        {A event_n B keep_n}
    gate_4      NAND2     flag_next_n     {A reset_n B flag_set}
    gate_1      INV       flag_next       {A flag_next_n}
    mux_select  INV       flag            {A flag_n}
    mux         AO22      read_next       {A1 read_next_a0 A2 read_next_a0 B1 status_capture B2 flag}
}
set flag_groups {65 1 66 2 64 0 67 3}

# Terms shared by the flags: the STATUS write strobe's complement, and the
# STATUS read capture, its load and select together
#
#   group  role    function  output              inputs
set shared_gates {
    65     gate_2  INV       status_clear_n      {A status_clear}
    68     gate_3  NAND2     status_capture_n    {A read_load B status_read}
    68     gate_0  INV       status_capture      {A status_capture_n}
}
set gate_count [build_gates $spare_prefix $shared_gates signals]
set flop_count 0
for {set slice 0} {$slice < $slice_count} {incr slice} {
    set group [lindex $flag_groups $slice]
    set bit   [expr {8 + $slice}]

    set flag [spare_cell $spare_prefix $group flop_0]
    set read [register_instance u_apb_bridge.core_read_data\[$bit\]]
    dict set signals flag$slice.flag_n       [[$flag findITerm QN] getNet]
    dict set signals flag$slice.write_data_n [register_output_n u_apb_bridge.hold_write_data\[$bit\]]
    dict set signals flag$slice.event_n      [register_output_n gen_strip\[0\].u_strip_stage.spare_out\[[expr {2 * $slice}]\]]
    dict set signals flag$slice.read_next_a0 [[$read findITerm D] getNet]
    incr flop_count

    set table {}
    foreach {role function output inputs} $flag_gates {
        set pins {}
        foreach {pin signal} $inputs {
            lappend pins $pin [expr {[dict exists $signals $signal] ? $signal : "flag$slice.$signal"}]
        }
        lappend table $group $role $function flag$slice.$output $pins
    }
    incr gate_count [build_gates $spare_prefix $table signals]
    rewire [$flag findITerm D] [dict get $signals flag$slice.flag_next]
    rewire [$read findITerm D] [dict get $signals flag$slice.read_next]
}
puts "eco: $gate_count spare gates and $flop_count spare flops in use"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set held_nets [clear_touched_wires]
puts "eco: [dict size $touched_nets] nets to route: [dict keys $touched_nets]"

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -end_incremental
detailed_route \
    -output_drc           $results_dir/reports/eco_b1_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    [lindex [split $signal_layers -] 1] \
    -verbose              1

foreach net $held_nets {
    $net setDoNotTouch 1
}

set moved_nets [moved_nets $wires_before [wire_signatures] $touched_nets]
puts "eco: [llength $moved_nets] other nets rerouted: $moved_nets"

# Antenna faults on the new wires are cured in metal alone, since no cell
# may be added.
if {[check_antennas] > 0} {
    repair_antennas -jumper_only
    detailed_route \
        -output_drc           $results_dir/reports/eco_b1_drc.rpt \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer    [lindex [split $signal_layers -] 1] \
        -verbose              1
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# The A0 fill stays in place; this only fills a gap that the ECO opened,
# which the placement check below then reports.
set filler_masters {}
foreach vt $vt_list {
    foreach cell $filler_cells {
        lappend filler_masters ${cell}_ASAP7_75t_[dict get $vt_tag $vt]
    }
}
filler_placement $filler_masters
global_connect
check_placement -verbose

set cell_changes [compare_places $places_before [cell_places]]
if {$cell_changes > 0} {
    error "$cell_changes cells added, moved or removed"
}

# ------------------------------------------------------------------------------
# Final checks
# ------------------------------------------------------------------------------

detailed_route -check_only -output_drc $results_dir/reports/final_drc.rpt
set router_markers [marker_count $results_dir/reports/final_drc.rpt]
set antenna_faults [check_antennas -report_file $results_dir/reports/final_antennas.rpt]

# ------------------------------------------------------------------------------
# Database, netlist and stream
# ------------------------------------------------------------------------------

save_stage final

# The netlist leaves out the taps and fillers, which hold no logic.
write_verilog -remove_cells [concat [list $tap_master] $filler_masters] $results_dir/final.v

# The slices' B1 layouts go into the stream beside the cells'.
set block_layouts [list $slice_dir/final.gds]

# The stream writer is the router's own; a run without one fails here.
if {[env_or WRITE_GDS_TCL ""] eq ""} {
    error "no stream writer given (WRITE_GDS_TCL)"
}
run_hook WRITE_GDS_TCL

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $extraction_rules
write_spef $results_dir/final.spef
read_spef $results_dir/final.spef

report_stage final
report_clock_skew -digits 1 >> $results_dir/reports/final.rpt
set flag_pins [lmap group $flag_groups {get_pins ${spare_prefix}_${group}_flop_0/D}]
report_checks -to $flag_pins -path_delay max -group_path_count 8 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $results_dir/reports/eco_b1_flags.rpt

puts "eco: B1 worst setup slack: [format %.1f [worst_slack -max -scene slow]] ps"
write_stage_summary final [list router_markers $router_markers antenna_faults $antenna_faults \
    spare_gates $gate_count spare_flops $flop_count other_nets_rerouted [llength $moved_nets] \
    a0_setup_slack_ps $slack_before]
