# ==============================================================================
# abstract.tcl
# Top LEF abstract and timing view for the chip
# ==============================================================================

source [file join [file dirname [info script]] .. common setup.tcl]

set mode      [env_or MODE     func]
set view_dir  [env_or VIEW_DIR $results_dir]
file mkdir $view_dir/reports

# ------------------------------------------------------------------------------
# Routed top
# ------------------------------------------------------------------------------

# Each session loads one corner's views, the slices' among them, of the mode in
# hand (SLICE_DIR). With several corners loaded, the fast view would take the
# slow corner's clock-to-output.
load_stage final

# The constraints given here must leave out the input drivers:
# write_timing_model would count the clock port's driver into every arc.
set clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
# The parasitics default to the layout flow's extraction; a configuration may
# give the sign-off extraction of the corner in hand (VIEW_SPEF).
read_spef [env_or VIEW_SPEF $results_dir/final.spef]

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# Both modes keep the cell name, and the shift views take a library
# name of their own so that a chip session can hold both.
set library_name [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
write_timing_model -library_name $library_name $view_dir/${design}_$corner.lib

report_clock_latency -digits 1 > $view_dir/reports/abstract_$corner.rpt

# Every corner's session writes the same abstract; the rename keeps a reader
# from seeing a half-written file while the sessions run side by side.
write_abstract_lef -bloat_occupied_layers $view_dir/$design.$corner.lef
file rename -force $view_dir/$design.$corner.lef $view_dir/$design.lef
