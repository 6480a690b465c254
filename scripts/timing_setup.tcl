# ==============================================================================
# timing_setup.tcl
# Run settings and cell views for stand-alone timer sessions
# ==============================================================================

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

proc require_files {files} {
    foreach file $files {
        if {![file readable $file]} {
            fail "missing input $file"
        }
    }
}

# OpenSTA passes no clock edge through an integrated clock gate whose scan
# enable is held at 1, as every gate is in shift mode, because the gate's
# clock arc carries a condition. Each view that holds such gates is read from
# a copy without that condition, made in scratch_dir and removed once read.
proc read_cell_views {files scratch_dir} {
    set condition {(timing_type : combinational_fall;\s*\n\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
    file mkdir $scratch_dir
    suppress_msg 1212
    set arcs 0
    foreach file $files {
        set view $file
        if {[file extension $file] eq ".lib"} {
            set channel [open $file]
            set text [read $channel]
            close $channel
            set count [regsub -all $condition $text {\1} text]
            if {$count} {
                set view $scratch_dir/[file tail $file]
                set channel [open $view w]
                puts -nonewline $channel $text
                close $channel
                incr arcs $count
            }
        }
        read_liberty $view
    }
    file delete -force $scratch_dir
    return $arcs
}

# ------------------------------------------------------------------------------
# Port slack table
# ------------------------------------------------------------------------------

# One line a port: name, worst setup and hold slack through it in ps, or "-"
# where no path is timed; then the worst of the design at each side.
proc port_slacks {} {
    set lines {}
    foreach port [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]] {
        set values {}
        foreach property {slack_max slack_min} {
            set slack [get_property [get_ports $port] $property]
            if {$slack eq "" || abs($slack) > 1e20} {
                lappend values -
            } else {
                lappend values [format %.2f $slack]
            }
        }
        lappend lines [list $port {*}$values]
    }
    lappend lines [list design [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
                        [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]]]
    return $lines
}
