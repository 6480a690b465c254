# ==============================================================================
# func.sdc
# Slice, functional mode
# ==============================================================================

# Mode
set core_period    1000.0
set scan_enable    0

# Port budgets (ps)
set strip_input    400.0
set strip_output   400.0
set north_output   450.0

# The scan ports carry nothing in this mode and take the strip's budget.
set scan_delay     400.0

source [file join [file dirname [info script]] clocks.sdc]
if {![info exists timing_view]} {
    source [file join [file dirname [info script]] drivers.sdc]
}
source [file join [file dirname [info script]] ports.sdc]
