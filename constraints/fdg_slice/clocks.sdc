# ==============================================================================
# clocks.sdc
# Slice clock, mode and loads
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name core -period $core_period [get_ports core_clk]

set_clock_uncertainty -setup 30.0 [all_clocks]
set_clock_uncertainty -hold  10.0 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# The banks have a typical view only, so they take twice the derate of the
# cells.
set banks [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 $banks
set_timing_derate -late  -cell_delay 1.10 $banks

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# scan_en selects the scan input of every flop and opens every clock gate, so
# it is held to the mode's value rather than timed.
set_case_analysis $scan_enable [get_ports scan_en]

# ------------------------------------------------------------------------------
# Loads
# ------------------------------------------------------------------------------

set_load 4.0 [all_outputs]
