# ==============================================================================
# shift.sdc
# Top level, scan shift mode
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

source [file join [file dirname [info script]] clocks.sdc]
source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]
