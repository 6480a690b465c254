# ==============================================================================
# shift.sdc
# Slice, scan shift mode
# ==============================================================================

# Mode
set core_period    10000.0
set scan_enable    1

# Port budgets (ps): the top's 30% of the period and up to 10% for the top's
# wires between its pins and the far slice
set strip_input    [expr {0.40 * $core_period}]
set strip_output   [expr {0.40 * $core_period}]
set north_output   [expr {0.40 * $core_period}]
set scan_delay     [expr {0.40 * $core_period}]

source [file join [file dirname [info script]] clocks.sdc]
source [file join [file dirname [info script]] drivers.sdc]
source [file join [file dirname [info script]] ports.sdc]
