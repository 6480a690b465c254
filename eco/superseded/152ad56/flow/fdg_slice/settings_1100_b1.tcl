# ==============================================================================
# settings_1100_b1.tcl
# Slice B1 settings of the 1.1 GHz grade
# ==============================================================================

source [file join [file dirname [info script]] settings_1100.tcl]

# The B1 underrun register drives spare_out[0] through two spare inverters
# and a spare AO22, since the top's strip stage missed hold on that port by
# 0.6 ps at FF.
set b1_underrun_inverters 1
