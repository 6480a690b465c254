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

# Register outputs by their RTL names. The head's ready term, the grant's
# read bit and the underrun bit are taken where A0 already forms them: the
# AND3 of the checked flag, the blocked flag's complement and the buffer's
# count, and the inverters on the grant and underrun registers.
set signals [dict create]
set missing_ready {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set path gen_lane\[$lane\].u_lane
    for {set bit 0} {$bit < 5} {incr bit} {
        dict set signals lane$lane.fill_n$bit [register_output_n $path.head_fill\[$bit\]]
    }
    set checked_n  [register_output_n $path.head_checked]
    set blocked_n  [register_output_n $path.head_blocked]
    set count_n    [list [register_output_n $path.u_refill_buffer.count\[0\]] \
                         [register_output_n $path.u_refill_buffer.count\[1\]]]
    set checked    [gate_after $checked_n INV* {}]
    set head_valid [gate_after [lindex $count_n 0] NAND2* [lrange $count_n 1 1]]
    dict set signals lane$lane.checked    $checked
    dict set signals lane$lane.head_valid $head_valid
    dict set signals lane$lane.blocked_n  $blocked_n
    if {[catch {gate_after $blocked_n AND3* [list $checked $head_valid]} head_ready]} {
        puts "eco: lane $lane has no head_ready gate; spares form it"
        lappend missing_ready $lane
    } else {
        dict set signals lane$lane.head_ready $head_ready
    }
    dict set signals lane$lane.grant_read [gate_after [register_output_n $path.grant_read] INV* {}]
    dict set signals lane$lane.underrun   [gate_after [register_output_n $path.underrun] INV* {}]
    dict set signals lane$lane.upper_n    [register_output_n $path.head_upper]
    dict set signals lane$lane.head_after [net_by_name $path.head_after]
    set fill_low_register [register_instance $path.head_fill\[0\]]
    dict set signals lane$lane.fill_low_next [source_net [[$fill_low_register findITerm D] getNet]]

    # The bank's write enable is the lane's refill write.
    set bank_enable [[instance_by_name gen_lane\[$lane\].u_bank.u_ram] findITerm we_in]
    dict set signals lane$lane.refill_write [source_net [$bank_enable getNet]]
}
dict set signals strobe_n [register_output_n u_visit_control.strobe]

# ------------------------------------------------------------------------------
# Gate mapping
# ------------------------------------------------------------------------------

global_route -start_incremental

set gate_count 0

# Where the repairs merged a lane's head_ready AND3 into a larger gate, the
# lane's group forms it from the head_valid NAND2 through an inverter, a
# NAND2 of the checked flag and the blocked flag's complement from the
# nearest group that the fixed tables below leave alone, and the group's
# spare NOR2: head_ready = ~(~(checked & ~blocked) | ~head_valid).
set fixed_groups {17 31 45 35 42 24 34 38 25 26 27 18 19 33 32 6}
foreach lane $missing_ready {
    set group [lindex {17 31 45 35 42} $lane]
    set checked_register [register_instance gen_lane\[$lane\].u_lane.head_checked]
    lassign [nearest_free_spare $spare_prefix {gate_3 gate_4} $checked_register $fixed_groups] near_group near_role
    set ready_gates [list \
        $group      gate_1     INV   lane$lane.head_valid_n [list A lane$lane.head_valid] \
        $near_group $near_role NAND2 lane$lane.ready_n      [list A lane$lane.checked B lane$lane.blocked_n] \
        $group      gate_6     NOR2  lane$lane.head_ready   [list A lane$lane.ready_n B lane$lane.head_valid_n]]
    incr gate_count [build_gates $spare_prefix $ready_gates signals]
}

# Refill priority in each lane, one group beside the lane's head registers.
# Each lane forms low_fill_read = grant_read & (head_fill + first <= 2) from
# early registers, where first is a word written in the cycle before, which
# head_fill misses. A spare flop of the group registers head_low, the
# fill's low bit clear with no such word (its next state follows below),
# and the sum is at most 2 when ~f4 & ~f3 & (~f2 & ~f1 | ~f2 & head_low).
# The late head_ready term joins only at the stall logic, so that
# displace = head_ready & low_fill_read.
#
#   role     function  output           inputs
set lane_gates {
    mux      AO22      fill_low         {A1 fill_n2 A2 fill_n1 B1 fill_n2 B2 head_low}
    gate_3   NAND2     fill_high_n      {A fill_n4 B fill_n3}
    gate_4   NAND2     read_low_n       {A grant_read B fill_low}
    gate_5   NOR2      low_fill_read    {A read_low_n B fill_high_n}
}
set lane_groups {17 31 45 35 42}

set low_registers {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set group [lindex $lane_groups $lane]
    set low_register [spare_cell $spare_prefix $group flop_0]
    dict set signals lane$lane.head_low [[$low_register findITerm QN] getNet]
    lappend low_registers $low_register

    set table {}
    foreach {role function output inputs} $lane_gates {
        set pins {}
        foreach {pin signal} $inputs {
            lappend pins $pin lane$lane.$signal
        }
        lappend table $group $role $function lane$lane.$output $pins
    }
    incr gate_count [build_gates $spare_prefix $table signals]
}

# Stall: any lane whose refill displaces its read, until the sample's
# stall count reaches eight. Lanes 0 and 1, and 3 and 4, pair in one gate
# beside them. Lane 2, both pairs and the cap meet in the group beside the
# strobe register, as stall_n = ~displace_any | stall_count[3].
#
# The visit strobe is built from the strobe register, through a spare
# inverter, as visit_strobe_n = ~(strobe & stall_n), and every other load
# of the register, true and inverted, moves behind that gate. The register
# then loads grant_valid's next state (below), so it equals grant_valid in
# every cycle as the RTL's does, and A0's grant_valid loads are left as
# they are.
set count_flops {25 flop_0 25 flop_1 26 flop_0 26 flop_1}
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
# the register's value: each scan-only cell there goes back onto strobe_n or
# strobe, by its polarity.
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
#
# The stall count's clear takes the slice's registered reset, at the
# inverter on its register.
set strobe_flop [register_instance u_visit_control.strobe]
set strobe_next [[$strobe_flop findITerm D] getNet]
dict set signals rst_n [gate_after [register_output_n reset_n] INV* {}]

set grant_valid_next [[[register_instance u_visit_control.grant_valid] findITerm D] getNet]
rewire [$strobe_flop findITerm D] $grant_valid_next
puts "eco: [$strobe_flop getName]/D moves from [$strobe_next getName] to [$grant_valid_next getName]"

# Sample start: a strobe no longer waits for the first pipeline stage to
# empty, start = sample & ~grant_valid, so that a sample with eight stalls
# ends in time for the next strobe. A0 forms ~start in one OR3 of the
# sample register's complement, s1_valid and grant_valid; its s1_valid pin
# moves to grant_valid, and no gate is added.
set sample_n    [register_output_n seq_sample_q]
set s1_valid    [gate_after [register_output_n u_visit_control.s1_valid] INV* {}]
set grant_valid [register_output_n u_visit_control.grant_valid]
set start_gates {}
foreach iterm [loads_through_buffers $sample_n] {
    set inst [$iterm getInst]
    if {![string match OR3* [[$inst getMaster] getName]]} {
        continue
    }
    set s1_pin  NULL
    set others  {}
    foreach pin [$inst getITerms] {
        if {![$pin isInputSignal] || $pin eq $iterm} {
            continue
        }
        if {[source_net [$pin getNet]] eq $s1_valid} {
            set s1_pin $pin
        } else {
            lappend others [$pin getNet]
        }
    }
    set driver [driver_instance [source_net [lindex $others 0]]]
    if {$s1_pin ne "NULL" && [llength $others] == 1 && [string match INV* [[$driver getMaster] getName]] &&
        [[$driver findITerm A] getNet] eq $grant_valid} {
        lappend start_gates [list $s1_pin [lindex $others 0]]
    }
}
if {[llength $start_gates] == 0} {
    error "no start gate of the sample strobe"
}

# The repairs may have copied the OR3 for its loads, some with a hold cell
# on an input, and every copy changes.
foreach gate $start_gates {
    lassign $gate s1_pin grant_valid_net
    rewire $s1_pin $grant_valid_net
    puts "eco: [[$s1_pin getInst] getName]/[[$s1_pin getMTerm] getName] moves from s1_valid to grant_valid"
}
dict set signals start_n [[output_iterm [[lindex $start_gates 0 0] getInst]] getNet]

# A copy that the repairs formed as OR2(NAND2(~grant_valid, ~s1_valid),
# ~sample) changes at its NAND2, whose s1_valid pin moves to ~grant_valid,
# when the OR2 is the NAND2's only load.
set s1_valid_n [register_output_n u_visit_control.s1_valid]
foreach iterm [loads_through_buffers $sample_n] {
    set inst [$iterm getInst]
    if {![string match OR2* [[$inst getMaster] getName]]} {
        continue
    }
    foreach pin [$inst getITerms] {
        if {![$pin isInputSignal] || $pin eq $iterm} {
            continue
        }
        set nand [driver_instance [source_net [$pin getNet]]]
        if {$nand eq "NULL" || ![string match NAND2* [[$nand getMaster] getName]] ||
            [gate_inputs $nand] ne [lsort [list $grant_valid $s1_valid_n]] ||
            [llength [logic_loads [[output_iterm $nand] getNet]]] != 1} {
            continue
        }
        foreach input [$nand getITerms] {
            if {[$input isInputSignal] && [source_net [$input getNet]] eq $s1_valid_n} {
                rewire $input $grant_valid
                puts "eco: [$nand getName]/[[$input getMTerm] getName] moves from s1_valid to grant_valid"
            }
        }
    }
}

# Stall count: cleared by the reset and at start, plus one in each stall.
# The flops give only their complement, and an inverter gives each bit's
# true value. With clear_n = rst_n & start_n, each step term is
# clear_n & carry, and its hold term clear_n & ~carry is one NOR2 of the
# step and the clear. Bits 0 and 1 choose the count plus one or the count.
# Bit 2 toggles on the carry into it (count_step & count[0] & count[1]),
# an AO22 whose second product stays on the tie. A stall implies bit 3
# low, so bit 3 takes that carry with count[2], or holds.
#
#   group  role        function  output          inputs
set count_gates {
    26     gate_3      NAND2     clear           {A rst_n B start_n}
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

# Underrun output: spare_out[0] is the OR of the lanes' underrun registers,
# registered in a spare flop beside the port buffer. The flop stores the
# NOR of the lanes' underrun bits, taken at the inverters that A0 puts on
# their registers, so that its complement output drives the buffer without
# an inverter. The buffer's input leaves its tie for it.
#
#   group  role    function  output                  inputs
set underrun_gates {
    38     gate_5  NOR2      underrun_lanes12_n      {A lane1.underrun B lane2.underrun}
    34     gate_5  NOR2      underrun_lanes34_n      {A lane3.underrun B lane4.underrun}
    32     gate_3  NAND2     underrun_lanes1234      {A underrun_lanes12_n B underrun_lanes34_n}
    6      gate_5  NOR2      underrun_lanes_n        {A underrun_lanes1234 B lane0.underrun}
}
set underrun_register [spare_cell $spare_prefix 6 flop_0]
dict set signals underrun_any [[$underrun_register findITerm QN] getNet]
incr gate_count [build_gates $spare_prefix $underrun_gates signals]
rewire [$underrun_register findITerm D] [dict get $signals underrun_lanes_n]

set port_buffer [driver_instance [[[ord::get_db_block] findBTerm spare_out\[0\]] getNet]]
set port_input  [$port_buffer findITerm A]
if {![string match BUF* [[$port_buffer getMaster] getName]] ||
    ![string match TIELO* [[[driver_instance [$port_input getNet]] getMaster] getName]]} {
    error "spare_out\[0\] is not a buffered tie"
}
# A level whose settings ask for it puts two inverters of the same group,
# with the group's AO22 between them as a buffer, between the register and
# the port buffer, as hold on the top's capture of the port: on the 1.1 GHz
# grade the top's strip stage read -0.6 ps at FF without them, and +4.8 ps
# with the two inverters alone.
set port_signal underrun_any
if {[info exists b1_underrun_inverters] && $b1_underrun_inverters} {
    set delay_gates {
        6      gate_0  INV       underrun_any_n          {A underrun_any}
        6      mux     AO22      underrun_delayed_n      {A1 underrun_any_n A2 underrun_any_n}
        6      gate_1  INV       underrun_port           {A underrun_delayed_n}
    }
    incr gate_count [build_gates $spare_prefix $delay_gates signals]
    set port_signal underrun_port
}
rewire $port_input [dict get $signals $port_signal]

# The cells below take the nearest free spare, so they come after every
# fixed group above.
#
# head_low: the spare flop of each lane's group stores its complement, so
# that its output gives head_low. Its next state is
# ~(~fill_low_next & ~(refill_write & ~head_upper)), where fill_low_next is
# the next state of head_fill[0], from an inverter of the group and two
# NAND2 nearest the head_upper register.
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set group [lindex $lane_groups $lane]
    set upper_register [register_instance gen_lane\[$lane\].u_lane.head_upper]
    set low_gates [list $group gate_0 INV lane$lane.fill_low_next_n [list A lane$lane.fill_low_next]]
    incr gate_count [build_gates $spare_prefix $low_gates signals]
    foreach {output inputs} {
        first_next_n {A refill_write B upper_n}
        low_next_n   {A fill_low_next_n B first_next_n}
    } {
        lassign [nearest_free_spare $spare_prefix {gate_3 gate_4} $upper_register] near_group near_role
        set pins {}
        foreach {pin signal} $inputs {
            lappend pins $pin lane$lane.$signal
        }
        incr gate_count [build_gates $spare_prefix [list $near_group $near_role NAND2 lane$lane.$output $pins] signals]
    }
    rewire [[lindex $low_registers $lane] findITerm D] [dict get $signals lane$lane.low_next_n]
}

# Busy window in a stall: each lane's head_after term, a kept net into its
# head_blocked register, passes through the AO22 of the nearest group with
# one free, as head_after & advance, its B terms on the group's tie. A0's
# own advance term sits on the stall path, which five more loads would
# slow, so a spare NAND2 nearest the strobe gate forms a copy,
# advance = ~(strobe & visit_strobe_n). One NAND2 across the slice to five
# lanes broke the slew limit, and a second NAND2 would load the visit
# strobe again, so the copy drives only one inverter pair for each side of
# the slice, nearest the middle of that side's AO22s, and each pair drives
# its side's lanes.
lassign [nearest_free_spare $spare_prefix {gate_3 gate_4} $strobe_gate] group role
incr gate_count [build_gates $spare_prefix [list $group $role NAND2 advance_lanes {A strobe B visit_strobe_n}] signals]
set copy_x [lindex [[[ord::get_db_block] findInst ${spare_prefix}_${group}_$role] getLocation] 0]
set sides  [dict create]
set chosen {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set blocked_register [register_instance gen_lane\[$lane\].u_lane.head_blocked]
    set group [lindex [nearest_free_spare $spare_prefix mux $blocked_register $chosen] 0]
    lappend chosen $group
    set mux [[ord::get_db_block] findInst ${spare_prefix}_${group}_mux]
    set side [expr {[lindex [$mux getLocation] 0] < $copy_x ? "west" : "east"}]
    dict lappend sides $side $lane $group $mux
}
dict for {side members} $sides {
    set sum_x 0
    set sum_y 0
    foreach {lane group mux} $members {
        lassign [$mux getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count  [expr {[llength $members] / 3}]
    set middle [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    foreach {output input} [list advance_${side}_n advance_lanes advance_$side advance_${side}_n] {
        lassign [nearest_free_spare $spare_prefix {gate_0 gate_1 gate_2} $middle] inverter_group inverter_role
        incr gate_count [build_gates $spare_prefix [list $inverter_group $inverter_role INV $output [list A $input]] signals]
    }
    foreach {lane group mux} $members {
        set after_gates [list $group mux AO22 lane$lane.after_held \
                             [list A1 lane$lane.head_after A2 advance_$side]]
        incr gate_count [build_gates $spare_prefix $after_gates signals]
        set kept [$mux findITerm A1]
        set moved [move_loads [dict get $signals lane$lane.head_after] [dict get $signals lane$lane.after_held] [list $kept]]
        puts "eco: $moved loads of lane $lane's head_after moved behind its gate"
    }
}
set flop_count [expr {[llength $count_registers] + [llength $low_registers] + 1}]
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

# The lanes' copy of advance and its inverter pairs, to the head_blocked
# registers.
set advance_nets [get_nets [list b1_advance_lanes b1_advance_west_n b1_advance_west b1_advance_east_n b1_advance_east]]
report_checks -through $advance_nets -path_delay max -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $results_dir/reports/eco_b1_advance.rpt
set advance_paths [find_timing_paths -through $advance_nets -path_delay max -group_path_count 1]
set advance_slack [format %.1f [get_property [lindex $advance_paths 0] slack]]
puts "eco: worst setup slack through the lanes' copy of advance: $advance_slack ps"

# The visit strobe now leaves grant_valid through its gate.
set visit_paths [find_timing_paths -through [get_pins [$strobe_gate getName]/A] -path_delay max -group_path_count 1]
set visit_slack [format %.1f [get_property [lindex $visit_paths 0] slack]]
puts "eco: B1 grant, visit strobe and worst setup slack: [worst_slack_to $grant_ends]\
      $visit_slack [format %.1f [worst_slack -max -scene slow]] ps"
write_stage_summary final [list router_markers $router_markers antenna_faults $antenna_faults \
    spare_gates $gate_count spare_flops $flop_count other_nets_rerouted [llength $moved_nets] \
    a0_grant_slack_ps [lindex $slack_before 0] a0_visit_slack_ps [lindex $slack_before 1] \
    visit_gate_slack_ps $visit_slack advance_copy_slack_ps $advance_slack]
