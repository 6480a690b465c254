# ==============================================================================
# clocks.sdc
# Top-level clocks, mode, drivers and loads
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core -period $core_period [get_ports core_clk]
create_clock -name apb  -period $apb_period  [get_ports apb_pclk]

set_clock_uncertainty -setup 30.0 [all_clocks]
set_clock_uncertainty -hold  10.0 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# scan_en selects the scan input of every flop and opens every clock gate, so
# it is held to the mode's value rather than timed.
set_case_analysis $scan_enable [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

if {![info exists timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]
