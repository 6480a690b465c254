# ==============================================================================
# check_handoff_sdc.tcl
# Hand-off constraints against the flow's, port by port
# ==============================================================================

source [file join [file dirname [info script]] timing_setup.tcl]

set design         [env_or DESIGN        gifu_fdg]
set corner         [env_or CORNER        SS]
set liberty_files  [env_or LIBERTY_FILES ""]
set netlist        [env_or NETLIST       build/$design/pnr/final.v]
set spef           [env_or SPEF          build/signoff/$design/parasitics/$corner.spef]
set sdc_file       [env_or SDC_FILE      ""]
set slack_file     [env_or SLACK_FILE    $sdc_file.slack]
set tolerance      [env_or TOLERANCE     1.0]

if {![llength $liberty_files] || $sdc_file eq ""} {
    fail "LIBERTY_FILES and SDC_FILE must be given"
}
require_files [concat $liberty_files $netlist $spef $sdc_file $slack_file]

# ------------------------------------------------------------------------------
# Design and hand-off constraints
# ------------------------------------------------------------------------------

read_cell_views $liberty_files $sdc_file.views
read_verilog $netlist
link_design $design
read_spef $spef

# The file must read on its own: any message while it is read, such as a
# name that matches nothing, fails the check.
sta::redirect_string_begin
set status [catch {read_sdc $sdc_file} error]
set messages [sta::redirect_string_end]
if {$status} {
    fail "$sdc_file does not read: $error"
}
if {[string trim $messages] ne ""} {
    fail "$sdc_file reads with messages:\n$messages"
}
read_spef $spef

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

set channel [open $slack_file]
set expected [dict create]
foreach line [split [string trim [read $channel]] \n] {
    dict set expected [lindex $line 0] [lrange $line 1 2]
}
close $channel

set misses {}
set compared 0
set largest 0.0
foreach line [port_slacks] {
    set name [lindex $line 0]
    set found [lrange $line 1 2]
    if {![dict exists $expected $name]} {
        lappend misses "$name is not in $slack_file"
        continue
    }
    foreach side {setup hold} value $found reference [dict get $expected $name] {
        if {$value eq "-" || $reference eq "-"} {
            if {$value ne $reference} {
                lappend misses "$name $side slack $value, flow constraints $reference"
            }
            continue
        }
        set difference [expr {abs($value - $reference)}]
        set largest [expr {max($largest, $difference)}]
        if {$difference > $tolerance} {
            lappend misses "$name $side slack $value, flow constraints $reference"
        }
        incr compared
    }
    dict unset expected $name
}
foreach name [dict keys $expected] {
    lappend misses "$name is missing here"
}

puts [format "handoff sdc check %s %s: %d slacks compared, largest difference %.2f ps, %d misses" \
          [file tail $sdc_file] $corner $compared $largest [llength $misses]]
if {[llength $misses]} {
    foreach miss [lrange $misses 0 19] {
        puts "  $miss"
    }
    fail "[file tail $sdc_file] differs from the flow constraints in [llength $misses] slacks"
}
