# ==============================================================================
# views_shift.sdc
# Slice, scan shift mode for its timing views
# ==============================================================================

# The views leave out the input drivers, since a driver at the clock pin
# would count into every arc of a view. The shift constraints set them in
# every case, so set_driving_cell does nothing while they are read.
set timing_view 1
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] shift.sdc]
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
