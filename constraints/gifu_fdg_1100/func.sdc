# ==============================================================================
# func.sdc
# Top level at 1.1 GHz, functional mode
# ==============================================================================

# Mode
set core_period       909.0
set apb_period        10000.0
set scan_enable       0

# Port budgets (ps), those of the neighbours, which do not scale with this clock
set north_output      400.0
set refill_delay      550.0
set sequencer_delay   450.0
set apb_delay         4000.0

# The scan ports carry nothing in this mode and keep the shift share of the
# period, so the chains' end paths close in both modes.
set core_scan_delay   [expr {0.30 * $core_period}]
set apb_scan_delay    [expr {0.30 * $apb_period}]

# Crossings are bounded by one core period of this grade.
set crossing_bound    909.0

set top_constraints [file join [file dirname [info script]] .. gifu_fdg]
source [file join $top_constraints clocks.sdc]
source [file join $top_constraints ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]
