# ==============================================================================
# abstract.tcl
# Slice LEF abstract and timing view for the top
# ==============================================================================

source [file join [file dirname [info script]] .. common setup.tcl]

load_stage [env_or ABSTRACT_STAGE place]

# The constraints given here must leave out the input drivers:
# write_timing_model would count the clock port's driver into every arc.
read_sdc $sdc_file
source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner $results_dir/${design}_$corner.lib

# Every corner's session writes the same abstract; the rename keeps a reader
# from seeing a half-written file while the sessions run side by side.
write_abstract_lef -bloat_occupied_layers $results_dir/$design.$corner.lef
file rename -force $results_dir/$design.$corner.lef $results_dir/$design.lef
