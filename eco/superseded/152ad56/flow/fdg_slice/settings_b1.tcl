# ==============================================================================
# settings_b1.tcl
# Slice B1 settings
# ==============================================================================

# The B1 underrun register drives spare_out[0] through two spare inverters
# and a spare AO22, since the top's strip stage held +3.0 ps of hold at FF
# behind that port on the slice's views, which can read up to 18 ps more
# than flat timing on paths out of a slice.
set b1_underrun_inverters 1
