# ==============================================================================
# pdn.tcl
# Top power grid, M7 over the slices, M8 and M9 mesh
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Rows, strip and mesh
# ------------------------------------------------------------------------------

# The M9 straps are the supply pins. M5 and M6 stop at the slices, whose own
# grid fills those layers; M7 runs across the whole die.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap
add_pdn_stripe -grid core -layer M6 {*}$m6_strap
add_pdn_stripe -grid core -layer M7 {*}$m7_strap
add_pdn_stripe -grid core -layer M8 {*}$m8_strap
add_pdn_stripe -grid core -layer M9 {*}$m9_strap

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $v7_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# ------------------------------------------------------------------------------
# Slices
# ------------------------------------------------------------------------------

# The M7 straps drop onto each slice's M6 supply pins.
define_pdn_grid -macro -name slices -cells $slice_master -voltage_domains CORE \
    -halo {0 0 0 0}

add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $v6_cut_pitch

pdngen
