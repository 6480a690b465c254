# ==============================================================================
# picture.tcl
# Layout picture of a level's placed DEF
# ==============================================================================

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
set def_file     [env_or DEF_FILE      $results_dir/place.def]
set image_file   [env_or IMAGE_FILE    $project_dir/doc/images/${design}_placed.png]
set corner       [env_or CORNER        SS]
set vt_list      [env_or ASAP7_USE_VT  "LVT SLVT"]

source $flow_dir/$design/settings.tcl

set vt_tag [dict create LVT L RVT R SLVT SL]
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    read_lef [glob $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_tag $vt]_1x_*.lef]
}
foreach view $macro_views {
    read_lef [lindex $view 0]
}
read_def $def_file

# Cell outlines, fences and pins over the top straps; signal wires and the
# shapes inside cells are left out.
proc take_picture {} {
    gui::set_display_controls "Layers/*"               visible false
    foreach layer $::picture_layers {
        gui::set_display_controls "Layers/$layer"      visible true
    }
    gui::set_display_controls "Nets/Signal"            visible false
    gui::set_display_controls "Nets/Clock"             visible false
    gui::set_display_controls "Instances/Physical/*"   visible false
    gui::set_display_controls "Misc/Regions"           visible true
    file mkdir [file dirname $::image_file]
    save_image -resolution $::picture_resolution $::image_file
}

# The picture needs the viewer's own event loop, which gui::show starts and
# leaves again once the command has run.
gui::show take_picture false
