# ==============================================================================
# pdn.tcl
# Slice power grid, M1 to M6, banks on M5
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard-cell grid
# ------------------------------------------------------------------------------

# The M6 straps are the slice's supply pins; the top's M7 straps land on them.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap
add_pdn_stripe -grid core -layer M6 {*}$m6_strap

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ------------------------------------------------------------------------------
# Banks
# ------------------------------------------------------------------------------

# The bank supplies are M4 stripes across the macro. M5 straps over each
# bank take them up to the slice's M6 straps.
define_pdn_grid -macro -name banks -cells $bank_master -voltage_domains CORE \
    -halo {0 0 0 0}

add_pdn_stripe -grid banks -layer M5 {*}$bank_m5_strap

add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen
