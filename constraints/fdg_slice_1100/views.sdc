# ==============================================================================
# views.sdc
# Slice at 1.1 GHz, functional mode, for the timing views
# ==============================================================================

# As the functional mode, without the input drivers, which the timing model
# would count into every arc
set timing_view 1
source [file join [file dirname [info script]] func.sdc]
