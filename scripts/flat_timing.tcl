# ==============================================================================
# flat_timing.tcl
# Flat timing of the top with every slice copy
# ==============================================================================

# ------------------------------------------------------------------------------
# Run settings
# ------------------------------------------------------------------------------

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "Error: $message"
    exit 1
}

set corner         [env_or CORNER        SS]
set mode           [env_or MODE          func]
set liberty_files  [env_or LIBERTY_FILES ""]
set slice_netlist  [env_or SLICE_NETLIST build/fdg_slice/pnr/final.v]
set top_netlist    [env_or TOP_NETLIST   build/gifu_fdg/pnr/final.v]
set slice_spef     [env_or SLICE_SPEF    build/signoff/fdg_slice/parasitics/$corner.spef]
set top_spef       [env_or TOP_SPEF      build/signoff/gifu_fdg/parasitics/$corner.spef]
set sdc_file       [env_or SDC_FILE      constraints/gifu_fdg/$mode.sdc]
set report_dir     [env_or REPORT_DIR    build/gifu_fdg/checks/flat]
set run_name       ${corner}_$mode
set start_time     [clock seconds]

# A report left by an earlier run would stand for this one.
file mkdir $report_dir
file delete {*}[glob -nocomplain $report_dir/${run_name}*.rpt]

if {![llength $liberty_files]} {
    fail "LIBERTY_FILES names no Liberty for corner $corner"
}
foreach file [concat $liberty_files $slice_netlist $top_netlist $slice_spef $top_spef $sdc_file] {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# OpenSTA passes no clock edge through an integrated clock gate whose scan
# enable is held at 1, as every gate is in shift mode, because the gate's
# clock arc carries a condition. Each view that holds such gates is read from
# a copy without that condition, made for this run.
set gate_condition {(timing_type : combinational_fall;\s*\n\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
set view_dir       $report_dir/${run_name}_views
file mkdir $view_dir

set gate_arcs 0
set views {}
foreach file $liberty_files {
    if {[file extension $file] ne ".lib"} {
        lappend views $file
        continue
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set count [regsub -all $gate_condition $text {\1} text]
    if {!$count} {
        lappend views $file
        continue
    }
    set copy $view_dir/[file tail $file]
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    lappend views $copy
    incr gate_arcs $count
}

# The cells' views come first, so that the session keeps their ps and fF.
suppress_msg 1212
foreach file $views {
    read_liberty $file
}
file delete -force $view_dir

read_verilog $slice_netlist
read_verilog $top_netlist
link_design gifu_fdg

set slices [lsort -dictionary [lmap cell [get_cells * -filter "ref_name == fdg_slice"] {get_full_name $cell}]]
if {![llength $slices]} {
    fail "no fdg_slice instance in $top_netlist"
}

proc read_parasitics {} {
    read_spef $::top_spef
    foreach slice $::slices {
        read_spef -path $slice $::slice_spef
    }
}
read_parasitics

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The port budgets count from the mean clock arrival, which the SDC measures
# on the built tree.
set ::clock_tree_built 1
read_sdc $sdc_file

# The banks have a typical view only, so they take twice the derate of the
# cells, as in the slice's own constraints.
set banks [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 $banks
set_timing_derate -late  -cell_delay 1.10 $banks

set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# The port loads and drivers were set after the first reading, and are timed
# only once the parasitics are read again. The top's file alone is not
# enough, since a second reading of it leaves nets that cross into a slice
# unannotated.
read_parasitics

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The list of unannotated drivers also holds outputs that drive nothing, such
# as spare gates and unused adder carries, and unread inputs. Only a driver
# with a load on another instance counts.
proc owner {name} {
    regsub {/[^/]+$} $name "" owner
    return $owner
}

proc pin_or_port {name} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
        fail "a report names $name, which is not in the design"
    }
    return $pin
}

proc has_load {name} {
    set pin [pin_or_port $name]
    foreach load [get_fanout -from $pin -flat -pin_levels 1] {
        set load_name [get_full_name $load]
        if {$load_name ne $name && [owner $load_name] ne [owner $name]} {
            return 1
        }
    }
    return 0
}

set annotation_report $report_dir/${run_name}_annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation_report

set channel [open $annotation_report]
set found_lines 0
set unannotated {}
foreach line [split [read $channel] \n] {
    if {[regexp {^Found (\d+) } $line]} {
        incr found_lines
    } elseif {[string trim $line] ne "" && [has_load [string trim $line]]} {
        lappend unannotated [string trim $line]
    }
}
close $channel
if {$found_lines != 2} {
    fail "cannot read $annotation_report"
}

# ------------------------------------------------------------------------------
# Setup check
# ------------------------------------------------------------------------------

# Every warning of check_setup is a count and the names below it. An endpoint
# that a set_max_delay alone bounds, such as a reset synchronizer's first
# stage, is listed as unconstrained though it is timed, so those with a path
# are dropped.
set setup_report $report_dir/${run_name}_check_setup.rpt
check_setup -verbose > $setup_report

set channel [open $setup_report]
set counts {}
set listings {}
set warning ""
foreach line [split [read $channel] \n] {
    if {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> count warning]} {
        dict set counts $warning $count
        dict set listings $warning {}
    } elseif {$warning ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
        dict lappend listings $warning $name
    } elseif {[string trim $line] ne ""} {
        fail "cannot read line '$line' of $setup_report"
    }
}
close $channel
dict for {warning count} $counts {
    if {$count != [llength [dict get $listings $warning]]} {
        fail "$setup_report counts $count $warning and lists [llength [dict get $listings $warning]]"
    }
}

proc listed {pattern} {
    set names {}
    dict for {warning found} $::listings {
        if {[string match $pattern $warning]} {
            set names [concat $names $found]
        }
    }
    return $names
}

set unconstrained {}
foreach name [listed "unconstrained endpoint*"] {
    if {![llength [find_timing_paths -to [pin_or_port $name] -path_delay max]]} {
        lappend unconstrained $name
    }
}
set unclocked [concat [listed "*unclocked*"] [listed "*no clock*"]]

# ------------------------------------------------------------------------------
# Slack by where paths run
# ------------------------------------------------------------------------------

# A path runs inside one slice copy, in the top alone, or across the boundary
# (top to slice, slice to top, slice to slice). Each endpoint counts once, by
# its worst path.
proc region {name} {
    set head [lindex [split $name /] 0]
    if {$head in $::slices} {
        return $head
    }
    return top
}

proc path_kind {start end} {
    set from [region $start]
    set to   [region $end]
    if {$from ne $to} {
        return crossing
    }
    if {$to eq "top"} {
        return top
    }
    return slice
}

set kinds {slice top crossing}
set slacks {}
foreach side {max min} {
    foreach kind $kinds {
        dict set slacks [list $side $kind] {}
    }
    set worst_at {}
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        set end   [get_full_name [$path_end pin]]
        set start [get_full_name [get_property $path_end startpoint]]
        set slack [expr {[$path_end slack] * 1e9}]
        if {![dict exists $worst_at $end] || $slack < [lindex [dict get $worst_at $end] 0]} {
            dict set worst_at $end [list $slack [path_kind $start $end] $start]
        }
    }
    dict for {end entry} $worst_at {
        lassign $entry slack kind start
        dict lappend slacks [list $side $kind] [list $slack $end $start]
    }
}

# {count worst tns end start} of one side and kind, in ns
proc summary {side kind} {
    set entries [lsort -real -index 0 [dict get $::slacks [list $side $kind]]]
    if {![llength $entries]} {
        return [list 0 {} 0.0 {} {}]
    }
    set total 0.0
    foreach entry $entries {
        set total [expr {$total + min(0.0, [lindex $entry 0])}]
    }
    lassign [lindex $entries 0] worst end start
    return [list [llength $entries] $worst $total $end $start]
}

proc worst {side} {
    set values {}
    foreach kind $::kinds {
        set value [lindex [summary $side $kind] 1]
        if {$value ne ""} {
            lappend values $value
        }
    }
    if {![llength $values]} {
        fail "no $side path is timed"
    }
    return [tcl::mathfunc::min {*}$values]
}

set setup_wns [worst max]
set hold_wns  [worst min]
set setup_tns 0.0
foreach kind $kinds {
    set setup_tns [expr {$setup_tns + [lindex [summary max $kind] 2]}]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

proc ns {value} {
    if {$value eq ""} {
        return "-"
    }
    return [format %+.3f $value]
}

set report_file $report_dir/$run_name.rpt
set report [open $report_file w]

puts $report "Flat timing of gifu_fdg, corner $corner, mode $mode"
puts $report ""
puts $report "Inputs"
foreach {label file} [list "top netlist" $top_netlist "slice netlist" $slice_netlist \
                           "top parasitics" $top_spef "slice parasitics" $slice_spef "constraints" $sdc_file] {
    puts $report [format "  %-18s %s" $label $file]
}
foreach file $liberty_files {
    puts $report [format "  %-18s %s" liberty $file]
}
puts $report "  slice copies       $slices"
puts $report "  clock gate arcs    $gate_arcs read without their condition"

# The SDC takes every register's clock arrival, the slices' too, where the
# sign-off of the top sees only the top's own.
puts $report ""
puts $report "Port budget references"
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
    set mean -
    if {[info commands mean_clock_arrival] ne ""} {
        set mean [format %.1f [mean_clock_arrival $clock]]
    }
    set reference -
    if {[array exists ::clock_arrival::chosen]} {
        foreach key [array names ::clock_arrival::chosen $clock,*] {
            set reference [string range $key [string length $clock,] end]
        }
    }
    puts $report [format "  %-6s mean arrival %8s ps  reference %s" $clock $mean $reference]
}

puts $report ""
puts $report "Slack by path kind (ns), each endpoint by its worst path"
puts $report [format "  %-9s %9s %10s %10s %9s %10s" kind endpoints setup_wns setup_tns endpoints hold_wns]
foreach kind $kinds {
    lassign [summary max $kind] setup_count setup_worst setup_total
    lassign [summary min $kind] hold_count hold_worst
    puts $report [format "  %-9s %9d %10s %10.3f %9d %10s" $kind $setup_count [ns $setup_worst] $setup_total \
                      $hold_count [ns $hold_worst]]
}

puts $report ""
puts $report "Loaded drivers without parasitics: [llength $unannotated]"
foreach name $unannotated {
    puts $report "  $name"
}

puts $report ""
puts $report "check_setup"
dict for {warning count} $counts {
    puts $report [format "  %6d %s" $count $warning]
}
puts $report "  unconstrained endpoints without a bounded path: [llength $unconstrained]"
foreach name $unconstrained {
    puts $report "    $name"
}
close $report

# Worst path of each kind
foreach kind $kinds {
    foreach side {max min} {
        lassign [summary $side $kind] count worst total end start
        if {$end eq ""} {
            continue
        }
        set heading [expr {$side eq "max" ? "setup" : "hold"}]
        set report [open $report_file a]
        puts $report "\nWorst $heading path, $kind"
        close $report
        report_checks -path_delay $side -from [pin_or_port $start] -to [pin_or_port $end] \
            -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report_file
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

set seconds [expr {[clock seconds] - $start_time}]
set report [open $report_file a]
puts $report "\nSession time: $seconds s"
close $report

set tns_text [expr {$setup_tns < 0.0 ? [format %.3f $setup_tns] : 0}]
puts [format "flat %s %s setup_wns %s ns tns %s hold_wns %s ns unannotated %d unconstrained %d time %d s" \
          $corner $mode [ns $setup_wns] $tns_text [ns $hold_wns] [llength $unannotated] \
          [expr {[llength $unconstrained] + [llength $unclocked]}] $seconds]

set misses {}
if {$setup_wns < 0.0} {
    lappend misses "setup slack below 0"
}
if {$hold_wns < 0.0} {
    lappend misses "hold slack below 0"
}
if {[llength $unannotated]} {
    lappend misses "[llength $unannotated] loaded drivers without parasitics"
}
if {[llength $unconstrained]} {
    lappend misses "[llength $unconstrained] unconstrained endpoints"
}
if {[llength $unclocked]} {
    lappend misses "[llength $unclocked] register clock pins without a clock"
}
if {[llength $misses]} {
    puts "flat $corner $mode FAIL: [join $misses {, }] (see $report_file)"
    exit 1
}
