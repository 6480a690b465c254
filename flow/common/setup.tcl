# ==============================================================================
# setup.tcl
# Kit, views and run settings shared by both levels
# ==============================================================================

# ------------------------------------------------------------------------------
# Run settings
# ------------------------------------------------------------------------------

set flow_dir     [file normalize [file join [file dirname [info script]] ..]]
set project_dir  [file dirname $flow_dir]
set design       $::env(DESIGN_NAME)

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set platform_dir [env_or PLATFORM_DIR  $::env(FLOW_HOME)/platforms/asap7]
set results_dir  [env_or RESULTS_DIR   $project_dir/build/$design/pnr]
set netlist      [env_or NETLIST       $project_dir/build/$design/synth.v]
set sdc_file     [env_or SDC_FILE      $project_dir/constraints/$design/func.sdc]
set corner       [env_or CORNER        SS]
set vt_list      [env_or ASAP7_USE_VT  "LVT SLVT"]
set thread_count [env_or NUM_CORES     4]

file mkdir $results_dir
set_thread_count $thread_count

source $flow_dir/$design/settings.tcl

# A configuration built beside the level's own, such as a speed grade, sets
# some settings again from a file of its own (CONFIG_SETTINGS).
set config_settings [env_or CONFIG_SETTINGS ""]
if {$config_settings ne ""} {
    source $config_settings
}

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------

set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM

set vt_tag [dict create LVT L RVT R SLVT SL]

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    read_lef [glob $lef_dir/asap7sc7p5t_28_[dict get $vt_tag $vt]_1x_*.lef]
}
foreach view $macro_views {
    read_lef [lindex $view 0]
}

# Each cell family ships in one dated release per Vt and corner, except
# SIMPLE RVT FF, which has two: the newest is taken.
proc kit_liberty_files {lib_dir vt corner} {
    set files {}
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        set matches [lsort [glob -nocomplain \
            $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_2*.lib*]]
        lappend files [lindex $matches end]
    }
    return $files
}

source $platform_dir/liberty_suppressions.tcl
foreach vt $vt_list {
    foreach file [kit_liberty_files $lib_dir $vt $corner] {
        read_liberty $file
    }
}
foreach view $macro_views {
    read_liberty [lindex $view 1]
}

# ------------------------------------------------------------------------------
# Stage databases
# ------------------------------------------------------------------------------

proc save_stage {name} {
    write_db  $::results_dir/$name.odb
    write_def $::results_dir/$name.def
}

proc load_stage {name} {
    read_db $::results_dir/$name.odb
}

proc read_constraints {} {
    read_sdc $::sdc_file
    source $::platform_dir/setRC.tcl
}

# A hook holds commands that only one router has; the make include names it.
proc run_hook {name} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        source $::env($name)
    }
}
