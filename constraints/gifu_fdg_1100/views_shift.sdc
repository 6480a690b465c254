# ==============================================================================
# views_shift.sdc
# Top, shift mode, for the timing views of the 1.1 GHz grade
# ==============================================================================

# The grade's shift mode is A0's.
source [file join [file dirname [info script]] .. gifu_fdg views_shift.sdc]
