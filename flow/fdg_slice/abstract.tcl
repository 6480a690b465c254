# ==============================================================================
# abstract.tcl
# Slice LEF abstract and timing view for the top
# ==============================================================================

source [file join [file dirname [info script]] .. common setup.tcl]

set stage [env_or ABSTRACT_STAGE place]
load_stage $stage

# The timing view is read without the constraints' driving cells:
# write_timing_model would count the clock port's driver into every arc, and
# the top gives its own drivers.
rename set_driving_cell constraint_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $sdc_file
rename set_driving_cell {}
rename constraint_set_driving_cell set_driving_cell

source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $results_dir/$design.lef
write_timing_model -library_name ${design}_$corner $results_dir/${design}_$corner.lib
