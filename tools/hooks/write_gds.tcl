# ==============================================================================
# write_gds.tcl
# Final stream by laypnr's own writer
# ==============================================================================

# The cells' layouts of every Vt in use are copied in, and a level's blocks
# (the top's slices) from their own streams. The kit's memories have no
# layout and stay empty cells.
set cell_layouts {}
foreach vt $::vt_list {
    lappend cell_layouts {*}[glob $::platform_dir/gds/asap7sc7p5t_28_[dict get $::vt_tag $vt]_*.gds]
}
if {[info exists ::block_layouts]} {
    lappend cell_layouts {*}$::block_layouts
}

write_gds \
    -tech        $::platform_dir/KLayout/asap7.lyt \
    -cells       $cell_layouts \
    -allow_empty {^fakeram_} \
    $::results_dir/final.gds
