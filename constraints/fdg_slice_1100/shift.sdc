# ==============================================================================
# shift.sdc
# Slice at 1.1 GHz, scan shift mode
# ==============================================================================

# Shift runs at 100 MHz in every grade, so the mode is that of 1.0 GHz.
source [file join [file dirname [info script]] .. fdg_slice shift.sdc]
