# ==============================================================================
# eco_inputs.tcl
# Faster Vt on the input paths short of a setup margin, on the routed top
# ==============================================================================

# A stage between routing and finish, for a configuration whose settings
# name input ports and a setup margin (input_setup_ports, in ps
# input_setup_margin). On each path from those ports whose setup slack at
# the slow corner lies below the margin, every RVT logic cell takes its LVT
# twin. The twins have the same outline and pins, so the routing stays as
# it is. Hold cells, the port buffers and cells marked do-not-touch keep
# their master. The stage stops on a design that then misses hold.

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/report.tcl
source $flow_dir/common/closure.tcl

if {![info exists input_setup_ports] || ![info exists input_setup_margin]} {
    error "eco_inputs: the settings name no input_setup_ports and input_setup_margin"
}

# At most this many rounds of swaps; each round times the design again.
set swap_rounds 4

load_fast_corner
load_stage route
read_built_constraints
read_spef $results_dir/route.spef

set block [ord::get_db_block]
set setup_before [worst_slack -max -scene slow]
set hold_before  [worst_slack -min -scene fast]

# ------------------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------------------

proc twin_master {inst} {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} twin]} {
        return NULL
    }
    return [[ord::get_db] findMaster $twin]
}

proc swappable {inst} {
    if {[$inst isDoNotTouch]} {
        return 0
    }
    set name [$inst getName]
    if {[string match hold* $name] || [string match port_buffer* $name]} {
        return 0
    }
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE"} {
        return 0
    }
    return 1
}

set swapped {}
set inputs [get_ports $input_setup_ports]
for {set round 1} {$round <= $swap_rounds} {incr round} {
    set paths [find_timing_paths -from $inputs -path_delay max -scenes slow -group_path_count 100000 \
                   -endpoint_path_count 1 -slack_max $input_setup_margin]
    set count 0
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[llength [get_ports -quiet [get_full_name $pin]]] || [get_property $pin direction] ne "output"} {
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {![swappable $inst]} {
                continue
            }
            set twin [twin_master $inst]
            if {$twin eq "NULL"} {
                continue
            }
            set before [[$inst getMaster] getName]
            $inst swapMaster $twin
            lappend swapped [$inst getName]
            incr count
            puts [format "eco: %s %s -> %s on %s (%.1f ps)" [$inst getName] $before [$twin getName] \
                      [get_full_name [get_property $path startpoint]] [get_property $path slack]]
        }
    }
    if {!$count} {
        break
    }
}

set setup_after [worst_slack -max -scene slow]
set hold_after  [worst_slack -min -scene fast]
set paths [find_timing_paths -from $inputs -path_delay max -scenes slow -group_path_count 1 -endpoint_path_count 1]
set input_setup [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
puts [format "eco: %d cells swapped; worst setup %.1f -> %.1f ps, worst hold at FF %.1f -> %.1f ps, inputs' setup %s ps" \
    [llength $swapped] $setup_before $setup_after $hold_before $hold_after $input_setup]
if {$hold_after < 0} {
    error [format "eco_inputs: hold at FF misses by %.1f ps after the swaps" [expr {-$hold_after}]]
}

save_stage eco

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_stage eco
write_stage_summary eco [list cells_swapped [llength $swapped]]
