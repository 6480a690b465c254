# ==============================================================================
# settings_b1.tcl
# Slice B1 settings
# ==============================================================================

# The B1 underrun register drives spare_out[0] through a spare AO22 as a
# buffer before its inverter, as hold on the top's capture of the port,
# which the slice's views can read up to 18 ps higher than flat timing on
# paths out of a slice.
set b1_underrun_delay 1
