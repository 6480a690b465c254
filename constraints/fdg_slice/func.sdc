# ==============================================================================
# func.sdc
# Slice, functional mode
# ==============================================================================

# Mode
set core_period    1000.0
set scan_enable    0

# Port budgets (ps)
set strip_input    500.0
set strip_output   500.0
set north_output   550.0

# The scan ports carry nothing in this mode. Their budget leaves the top one
# half of the period for its wires to the ports.
set scan_delay     500.0

source [file join [file dirname [info script]] clocks.sdc]
source [file join [file dirname [info script]] ports.sdc]
