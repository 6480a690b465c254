# ==============================================================================
# settings_1100.tcl
# Top settings of the 1.1 GHz grade that differ from A0's
# ==============================================================================

# The grade replaces A0 as it stands (GIFU-FDG Specification, section 10.4):
# its pin map is that of A0's floorplan, and its die, which follows from the
# slices, must equal A0's.
set outline_def [env_or OUTLINE_DEF $project_dir/build/gifu_fdg/pnr/floorplan.def]

# The refill inputs keep their 550 ps outside the block (GIFU-FDG Interface,
# section 2.5), which leaves 359 ps inside at 909 ps. With A0's settings the
# enable of the scheduler's head clock gate, which rf_tvalid drives, missed
# by 61 ps at global route, and the tail gate's by 24 ps.
#
# The port buffer stands on every input path and may not be resized by the
# repairs: the LVT twin of A0's RVT buffer is faster, and LVT is not
# limited. It alone took the worst slack at global route from -61 to +4 ps.
set port_buffer BUFx2_ASAP7_75t_L

# Both clock gates, which no repair may change, take their SLVT twin, whose
# enable setup is 10 ps shorter at the slow corner.
set swap_cells {
    u_refill_scheduler.u_head_gate.u_icg ICGx2_ASAP7_75t_SL
    u_refill_scheduler.u_tail_gate.u_icg ICGx2_ASAP7_75t_SL
}

# The router starts on a design within 40 ps of setup on the global routes,
# not A0's 20 ps. The grade's worst paths are the refill inputs into the
# scheduler, whose clock gates stand about 150 ps before the registers' mean
# arrival, and the global-route estimate, which puts them 180 ps before it,
# reads them low: the head gate's enable read -23.3 ps there, +12.5 ps on the
# extracted routes and +24.6 ps in sign-off's timing of the same layout.
# With the slices' clock buffer below, which moves the mean that the input
# budgets count from by about 14 ps at SS, the same enable read -45.8 ps on
# the global routes of the rebuilt slice, so the router starts within 50 ps.
set setup_entry_slack -50

# Hold on the extracted routes is padded to 14 ps, the 7 ps by which
# sign-off times the refill inputs below the router's extraction and the
# 6.8 ps by which flat timing counts their budgets from an earlier mean.
# The slice's later tree asks for more hold at every slice input, and with
# 18 ps the routed repair stopped at its cap of hold cells and left a refill
# input at -4.5 ps, while a higher cap spent the refill inputs' setup.
set routed_hold_margin 14

# No hold padding of the inputs: the refill inputs' setup at SS is the
# grade's worst but for the head gate's enable, and the padding that flat
# timing asks at FF costs about 2.7 times as much of it.
unset input_hold_allowance

# The tree balances each slice's clock pin on the latest register of its
# view, so the slices' registers took the edge 22 ps (SS) and 11 ps (FF)
# before the mean of the top's own registers. Flat timing counts the port
# budgets from the mean over all registers, and so read the refill inputs'
# hold 11 ps below the top's sign-off. One more tree buffer ahead of each
# slice's pin adds 21 ps at SS and 12 ps at FF on the routes, and the flat
# mean then stands within 3 ps of the top's at both corners. A BUFx4 there
# added 37 ps at SS on the placement's estimate, past that corner's gap.
set slice_clock_buffer BUFx12_ASAP7_75t_L

# Flat timing counts the input budgets from the mean over every register,
# the slices' too, which the buffer above makes later than the top's own
# mean: the refill input rf_tdata[47] met setup by 5.9 ps on the router's
# extraction and missed by 2.2 ps in flat timing at SS. The routed top
# therefore gives the logic cells of each core input path within 12 ps of
# setup their LVT twin (eco_inputs.tcl), and finishes from that stage.
set input_setup_ports  {rf_t* sq_*}
set input_setup_margin 12
set finish_start       eco
