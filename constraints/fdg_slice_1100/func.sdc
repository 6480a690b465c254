# ==============================================================================
# func.sdc
# Slice at 1.1 GHz, functional mode
# ==============================================================================

# Mode
set core_period    909.0
set scan_enable    0

# Port budgets (ps). The strip's side of a south port stays 40% of the
# period. The north outputs keep the top's 400 ps and 50 ps for its buffer,
# since the neighbour's budget does not scale with this clock.
set strip_input    [expr {0.40 * $core_period}]
set strip_output   [expr {0.40 * $core_period}]
set north_output   450.0

# The scan ports carry nothing in this mode and take the strip's budget.
set scan_delay     [expr {0.40 * $core_period}]

set slice_constraints [file join [file dirname [info script]] .. fdg_slice]
source [file join $slice_constraints clocks.sdc]
if {![info exists timing_view]} {
    source [file join $slice_constraints drivers.sdc]
}
source [file join $slice_constraints ports.sdc]
