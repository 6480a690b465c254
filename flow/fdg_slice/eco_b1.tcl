# ==============================================================================
# eco_b1.tcl
# Slice B1 refill priority, stall cap and underrun output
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
set lane_count          5

file mkdir $results_dir/reports

# ------------------------------------------------------------------------------
# A0 database
# ------------------------------------------------------------------------------

load_fast_corner
read_db $start_dir/final.odb
read_built_constraints
find_late_change_paths

read_spef $start_dir/final.spef
set slack_before [list [worst_slack_to $grant_ends] [worst_slack_from $visit_registers] \
                       [format "%.1f" [worst_slack -max -scene slow]]]
puts "eco: A0 grant, visit strobe and worst setup slack: $slack_before ps"

set places_before [cell_places]
set wires_before  [wire_signatures]

# ------------------------------------------------------------------------------
# Signals
# ------------------------------------------------------------------------------

# Each lane's head_ready and low_fill_read terms and the slice's underrun
# register are kept in A0 for this change. The register gives only its
# complement.
set signals [dict create]
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set path gen_lane\[$lane\].u_lane
    dict set signals lane$lane.head_ready    [net_by_name $path.head_ready]
    dict set signals lane$lane.low_fill_read [net_by_name $path.low_fill_read]
}
dict set signals strobe_n     [register_output_n u_visit_control.strobe]
dict set signals underrun_any_n [register_output_n underrun_any]

# ------------------------------------------------------------------------------
# Gate mapping
# ------------------------------------------------------------------------------

global_route -start_incremental

set gate_count 0

# Stall: any lane whose refill displaces its read, displace = head_ready &
# low_fill_read, until the sample's stall count reaches eight. Lanes 0 and 1,
# and 3 and 4, pair in one gate beside them. Lane 2, both pairs and the cap
# meet in the group beside the strobe register, as
# stall_n = ~displace_any | stall_count[3].
#
# The visit strobe is built from the strobe register, through a spare
# inverter, as visit_strobe_n = ~(strobe & stall_n), and every other load
# of the register, true and inverted, moves behind that gate. A0's advance
# term, and with it each lane's head_after term, follows the gate. The
# register then loads grant_valid's next state (below), so it equals
# grant_valid in every cycle as the RTL's does, and A0's grant_valid loads
# are left as they are.
set fixed_groups {24 34 38 25 26 27 18 19 33 32}
set count_flops  {25 flop_0 25 flop_1 26 flop_0 26 flop_1}
foreach {group role} $count_flops bit {0 1 2 3} {
    set flop [spare_cell $spare_prefix $group $role]
    dict set signals count_n$bit [[$flop findITerm QN] getNet]
    lappend count_registers $flop
}

set strobe_register [register_instance u_visit_control.strobe]
lassign [nearest_free_spare $spare_prefix {gate_0 gate_1 gate_2} $strobe_register $fixed_groups] group role
incr gate_count [build_gates $spare_prefix [list $group $role INV strobe {A strobe_n}] signals]
set strobe_input [[[ord::get_db_block] findInst ${spare_prefix}_${group}_$role] findITerm A]

#   group  role    function  output                  inputs
set stall_gates {
    24     mux     AO22      displace_lanes01        {A1 lane0.head_ready A2 lane0.low_fill_read B1 lane1.head_ready B2 lane1.low_fill_read}
    34     mux     AO22      displace_lanes34        {A1 lane3.head_ready A2 lane3.low_fill_read B1 lane4.head_ready B2 lane4.low_fill_read}
    38     gate_4  NAND2     displace_lane2_n        {A lane2.head_ready B lane2.low_fill_read}
    25     gate_5  NOR2      displace_lanes0134_n    {A displace_lanes01 B displace_lanes34}
    26     gate_1  INV       count3                  {A count_n3}
    25     mux     AO22      stall_n                 {A1 displace_lanes0134_n A2 displace_lane2_n B1 count3 B2 count3}
    25     gate_3  NAND2     visit_strobe_n          {A strobe B stall_n}
}
set strobe_gate [spare_cell $spare_prefix 25 gate_3]
incr gate_count [build_gates $spare_prefix $stall_gates signals]

# A scan chain that the stitching ran through the strobe's buffers keeps
# the register's value: each scan input and scan-only cell there goes back
# onto strobe_n or strobe, by its polarity.
set taps [scan_taps [dict get $signals strobe_n]]
set moved [move_loads [dict get $signals strobe_n] [dict get $signals visit_strobe_n] [list $strobe_input]]
puts "eco: $moved loads of the visit strobe moved behind its gate"
foreach tap $taps {
    lassign $tap iterm polarity
    if {[$iterm getNet] eq [dict get $signals strobe_n]} {
        continue
    }
    rewire $iterm [dict get $signals [expr {$polarity ? "strobe" : "strobe_n"}]]
    puts "eco: scan link [[$iterm getInst] getName] stays on the strobe register"
}

# Strobe next state: A0 builds it as rst_n & advance & prep_valid, since
# strobe is low whenever advance is, and a stall now holds it with advance
# low. The register drives no logic now, but its next state must still
# match the RTL's, which equals grant_valid's (both clear in reset, load
# prep_valid on advance and hold otherwise). Its D therefore moves to
# grant_valid's next state, which A0 builds with the hold term.
set strobe_flop [register_instance u_visit_control.strobe]
set strobe_next [[$strobe_flop findITerm D] getNet]

set grant_valid_next [[[register_instance u_visit_control.grant_valid] findITerm D] getNet]
rewire [$strobe_flop findITerm D] $grant_valid_next
puts "eco: [$strobe_flop getName]/D moves from [$strobe_next getName] to [$grant_valid_next getName]"

# Sample start: a strobe no longer waits for the first pipeline stage to
# empty, start = sample & ~grant_valid, so that a sample with eight stalls
# ends in time for the next strobe. A0 keeps strobe_blocked =
# grant_valid | s1_valid as one net. The input of its gate that follows
# s1_valid moves to the net on its other input, which follows grant_valid
# with the same polarity, and no gate is added.
proc register_behind {net} {
    set inversions 0
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [driver_instance $net]
        if {$driver eq "NULL"} {
            break
        }
        if {[[$driver getMaster] isSequential]} {
            return [list [string map {\\ ""} [lindex [split [$driver getName] \$] 0]] $inversions]
        }
        set master [[$driver getMaster] getName]
        if {[string match INV* $master]} {
            incr inversions
        } elseif {![regexp {^(BUF|HB)} $master]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    return {}
}

set blocked_gate [driver_instance [source_net [net_by_name u_visit_control.strobe_blocked]]]
set blocked_inputs [dict create]
foreach pin [$blocked_gate getITerms] {
    if {[$pin isInputSignal]} {
        dict set blocked_inputs [lindex [register_behind [$pin getNet]] 0] [list $pin [register_behind [$pin getNet]]]
    }
}
if {[lsort [dict keys $blocked_inputs]] ne {u_visit_control.grant_valid u_visit_control.s1_valid}} {
    error "[$blocked_gate getName] is not the gate of grant_valid and s1_valid"
}
lassign [dict get $blocked_inputs u_visit_control.s1_valid] s1_pin s1_source
lassign [dict get $blocked_inputs u_visit_control.grant_valid] grant_pin grant_source
if {[lindex $s1_source 1] % 2 != [lindex $grant_source 1] % 2} {
    error "[$blocked_gate getName] takes grant_valid and s1_valid with unlike polarity"
}
rewire $s1_pin [$grant_pin getNet]
puts "eco: [$blocked_gate getName]/[[$s1_pin getMTerm] getName] moves from s1_valid to grant_valid"

# Stall count: cleared by the reset and at start, plus one in each stall.
# The flops give only their complement, and an inverter gives each bit's
# true value. The clear is ~rst_n | start, from the complement of the
# slice's reset register and A0's kept start net, in the AO22 of the group
# nearest the count's first gates. Each step term is ~clear & carry, and
# its hold term ~clear & ~carry is one NOR2 of the step and the clear. Bits 0 and 1 choose the count plus one or the count.
# Bit 2 toggles on the carry into it (count_step & count[0] & count[1]),
# an AO22 whose second product stays on the tie. A stall implies bit 3
# low, so bit 3 takes that carry with count[2], or holds.
#
dict set signals rst_n_n [register_output_n reset_n]
dict set signals start   [net_by_name start]
set group [lindex [nearest_free_spare $spare_prefix mux [spare_cell $spare_prefix 26 gate_5] $fixed_groups] 0]
incr gate_count [build_gates $spare_prefix [list $group mux AO22 clear {A1 rst_n_n A2 rst_n_n B1 start B2 start}] signals]

#   group  role        function  output          inputs
set count_gates {
    26     gate_5      NOR2      count_step      {A stall_n B clear}
    26     gate_6      NOR2      count_hold      {A count_step B clear}
    25     gate_1      INV       count0          {A count_n0}
    25     gate_2      INV       count1          {A count_n1}
    26     gate_0      INV       count2          {A count_n2}
    27     mux         AO22      count_plus1     {A1 count0 A2 count_n1 B1 count_n0 B2 count1}
    18     mux         AO22      count_next0     {A1 count_step A2 count_n0 B1 count_hold B2 count0}
    19     mux         AO22      count_next1     {A1 count_step A2 count_plus1 B1 count_hold B2 count1}
    33     gate_5      NOR2      carry01         {A count_n0 B count_n1}
    26     mux         AO22      carry2_step     {A1 count_step A2 carry01}
    33     gate_6      NOR2      carry2_hold     {A carry2_step B clear}
    32     mux         AO22      count_next2     {A1 carry2_step A2 count_n2 B1 carry2_hold B2 count2}
    33     mux         AO22      count_next3     {A1 count_hold A2 count3 B1 carry2_step B2 count2}
}
incr gate_count [build_gates $spare_prefix $count_gates signals]
foreach flop $count_registers bit {0 1 2 3} {
    rewire [$flop findITerm D] [dict get $signals count_next$bit]
}

# Underrun output: spare_out[0] is A0's underrun register, the OR of the
# lanes' underrun registers, through a spare inverter of the group nearest
# the port buffer, whose input leaves its tie for it.
set port_buffer [driver_instance [[[ord::get_db_block] findBTerm spare_out\[0\]] getNet]]
set port_input  [$port_buffer findITerm A]
if {![string match BUF* [[$port_buffer getMaster] getName]] ||
    ![string match TIELO* [[[driver_instance [$port_input getNet]] getMaster] getName]]} {
    error "spare_out\[0\] is not a buffered tie"
}

# A level whose settings ask for it puts the group's AO22 before the
# inverter as a buffer, as hold on the top's capture of the port.
set group [lindex [nearest_free_spare $spare_prefix mux $port_buffer $fixed_groups] 0]
set inverter_input underrun_any_n
if {[info exists b1_underrun_delay] && $b1_underrun_delay} {
    incr gate_count [build_gates $spare_prefix [list $group mux AO22 underrun_delayed_n \
        {A1 underrun_any_n A2 underrun_any_n}] signals]
    set inverter_input underrun_delayed_n
}
incr gate_count [build_gates $spare_prefix [list $group gate_0 INV underrun_port [list A $inverter_input]] signals]
rewire $port_input [dict get $signals underrun_port]

set flop_count [llength $count_registers]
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
set antenna_faults [check_antennas]
if {$antenna_faults > 0} {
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
report_checks -through [dict get $signals stall_n] -path_delay max -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $results_dir/reports/eco_b1_stall.rpt

# The visit strobe now leaves grant_valid through its gate.
set visit_paths [find_timing_paths -through [get_pins [$strobe_gate getName]/A] -path_delay max -group_path_count 1]
set visit_slack [format %.1f [get_property [lindex $visit_paths 0] slack]]
puts "eco: B1 grant, visit strobe and worst setup slack: [worst_slack_to $grant_ends]\
      $visit_slack [format %.1f [worst_slack -max -scene slow]] ps"
write_stage_summary final [list router_markers $router_markers antenna_faults $antenna_faults \
    spare_gates $gate_count spare_flops $flop_count other_nets_rerouted [llength $moved_nets] \
    a0_grant_slack_ps [lindex $slack_before 0] a0_visit_slack_ps [lindex $slack_before 1] \
    visit_gate_slack_ps $visit_slack]
