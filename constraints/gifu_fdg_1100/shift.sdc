# ==============================================================================
# shift.sdc
# Top level at 1.1 GHz, scan shift mode
# ==============================================================================

# Mode
set core_period       10000.0
set apb_period        10000.0
set scan_enable       1

# Port budgets (ps), 30% of the shift period on every port
set north_output      [expr {0.30 * $core_period}]
set refill_delay      [expr {0.30 * $core_period}]
set sequencer_delay   [expr {0.30 * $core_period}]
set apb_delay         [expr {0.30 * $apb_period}]
set core_scan_delay   [expr {0.30 * $core_period}]
set apb_scan_delay    [expr {0.30 * $apb_period}]

# The crossings keep the functional bound of one core period of this grade.
set crossing_bound    909.0

set top_constraints [file join [file dirname [info script]] .. gifu_fdg]
source [file join $top_constraints clocks.sdc]
source [file join $top_constraints ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]
