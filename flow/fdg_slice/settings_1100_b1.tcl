# ==============================================================================
# settings_1100_b1.tcl
# Slice B1 settings of the 1.1 GHz grade
# ==============================================================================

source [file join [file dirname [info script]] settings_1100.tcl]

# The B1 underrun register drives spare_out[0] through a spare AO22 as a
# buffer before its inverter, as hold on the top's capture of the port.
set b1_underrun_delay 1
