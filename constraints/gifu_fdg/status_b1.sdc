# ==============================================================================
# status_b1.sdc
# B1 underrun flag clear bits, read after a mode's SDC
# ==============================================================================

# The B1 flags take their clear bits straight from the APB write data, each
# sampled every core cycle by a spare flop. The APB holds the data from the
# setup phase until pready, and the flags use a sample only with the access
# strobe, two core cycles after the synchronized request. Each bit is
# bounded like the held access, beyond its APB input delay, and hold is not
# checked.
set status_clear_bits [get_ports {apb_pwdata[16] apb_pwdata[18] apb_pwdata[20] apb_pwdata[22]
                                  apb_pwdata[24] apb_pwdata[26] apb_pwdata[28] apb_pwdata[30]}]
set_max_delay [expr {$apb_delay + $crossing_bound}] -ignore_clock_latency \
    -from $status_clear_bits -to [get_clocks core]
set_false_path -hold -from $status_clear_bits -to [get_clocks core]
