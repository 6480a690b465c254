# ==============================================================================
# write_handoff_sdc.tcl
# Mode constraints with resolved port budgets, one corner
# ==============================================================================

source [file join [file dirname [info script]] timing_setup.tcl]

set design         [env_or DESIGN        gifu_fdg]
set corner         [env_or CORNER        SS]
set liberty_files  [env_or LIBERTY_FILES ""]
set netlist        [env_or NETLIST       build/$design/pnr/final.v]
set spef           [env_or SPEF          build/signoff/$design/parasitics/$corner.spef]
set sdc_file       [env_or SDC_FILE      constraints/$design/func.sdc]
set lef_files      [env_or LEF_FILES     ""]
set output         [env_or OUTPUT        ""]
set slack_file     [env_or SLACK_FILE    $output.slack]

if {![llength $liberty_files] || ![llength $lef_files] || $output eq ""} {
    fail "LIBERTY_FILES, LEF_FILES and OUTPUT must be given"
}
require_files [concat $lef_files $liberty_files $netlist $spef $sdc_file]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# The session runs in OpenROAD with the LEF views, as the sign-off sessions
# do, so that the budgets' mean arrival leaves out the banks and slices,
# which the database marks as blocks.
foreach file $lef_files {
    read_lef $file
}
read_cell_views $liberty_files $output.views
read_verilog $netlist
link_design $design
read_spef $spef

# ------------------------------------------------------------------------------
# Flow constraints
# ------------------------------------------------------------------------------

# The port budgets count from the register nearest the mean clock arrival,
# which the flow's SDC finds on the built tree of this corner.
set ::clock_tree_built 1
read_sdc $sdc_file

# Port loads and drivers are timed only once the parasitics are read again.
read_spef $spef

set channel [open $slack_file w]
puts $channel [join [port_slacks] \n]
close $channel

# ------------------------------------------------------------------------------
# Resolved constraints
# ------------------------------------------------------------------------------

# write_sdc gives each delay of a port with -add_delay and may give it twice,
# so exact repeats of those one-line commands are dropped. Other commands run
# over several lines, whose first lines can repeat.
write_sdc -no_timestamp -digits 6 $output.written

set channel [open $output.written]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
file delete $output.written

set kept {}
set seen [dict create]
foreach line $lines {
    if {[regexp {^set_(input|output)_delay .*[^\\]$} $line]} {
        if {[dict exists $seen $line]} {
            continue
        }
        dict set seen $line 1
    }
    lappend kept $line
}

foreach word {/opt/signoff at_mean_arrival mean_clock_arrival clock_arrival} {
    if {[string first $word [join $kept \n]] >= 0} {
        fail "the written constraints still name $word"
    }
}

set references {}
foreach line $kept {
    if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
        dict incr references $pin
    }
}

set channel [open $output w]
puts $channel "# Written by scripts/write_handoff_sdc.tcl from $sdc_file"
puts $channel "# Design $design, corner $corner, parasitics [file tail [file dirname [file dirname $spef]]]/[file tail $spef]"
dict for {pin count} $references {
    puts $channel "# Port budgets from $pin ($count delays)"
}
# The values are in the kit's ps and fF. A timer whose libraries use other
# units warns at this line instead of reading them a thousand times off.
puts $channel "set_units -time ps -capacitance fF"
puts $channel [join $kept \n]
close $channel

puts "handoff sdc $design $corner [file tail $sdc_file]: [llength $kept] lines, [expr {[llength $lines] - [llength $kept]}] repeats dropped, [dict size $references] reference pins"
