# ==============================================================================
# views_shift.sdc
# Top level, scan shift mode for its timing views
# ==============================================================================

# The views leave out the input drivers, since a driver at the clock pin
# would count into every arc of a view.
set timing_view 1
source [file join [file dirname [info script]] shift.sdc]
