# ==============================================================================
# write_gds.tcl
# Final stream by laypnr's own writer
# ==============================================================================

# The cells' layouts of every Vt in use are copied in; the banks have no
# layout and stay empty cells.
set cell_layouts {}
foreach vt $::vt_list {
    lappend cell_layouts {*}[glob $::platform_dir/gds/asap7sc7p5t_28_[dict get $::vt_tag $vt]_*.gds]
}

write_gds \
    -tech        $::platform_dir/KLayout/asap7.lyt \
    -cells       $cell_layouts \
    -allow_empty "^$::bank_master\$" \
    $::results_dir/final.gds
