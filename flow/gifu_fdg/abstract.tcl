# ==============================================================================
# abstract.tcl
# Top LEF abstract and timing view for the chip
# ==============================================================================

source [file join [file dirname [info script]] .. common setup.tcl]

# ------------------------------------------------------------------------------
# Routed top
# ------------------------------------------------------------------------------

# Each session loads one corner's views, the slices' among them. With several
# loaded, the fast view would take the slow corner's clock-to-output.
load_stage final

# The constraints given here must leave out the input drivers:
# write_timing_model would count the clock port's driver into every arc.
set clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $results_dir/final.spef

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

write_timing_model -library_name ${design}_$corner $results_dir/${design}_$corner.lib

report_clock_latency -digits 1 > $results_dir/reports/abstract_$corner.rpt

# Every corner's session writes the same abstract; the rename keeps a reader
# from seeing a half-written file while the sessions run side by side.
write_abstract_lef -bloat_occupied_layers $results_dir/$design.$corner.lef
file rename -force $results_dir/$design.$corner.lef $results_dir/$design.lef
