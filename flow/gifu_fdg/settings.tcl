# ==============================================================================
# settings.tcl
# Top floorplan, grid and placement settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

set slice_master  fdg_slice
set slice_dir     [env_or SLICE_DIR $project_dir/build/$slice_master/pnr]
set macro_views   [list [list $slice_dir/$slice_master.lef $slice_dir/${slice_master}_$corner.lib]]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Heights in row pairs: the north port-buffer rows, then the slice row, then
# the south strip for the top logic and its east-west buses.
set north_rows_height   3.24
set south_strip_height  22.14
set slice_channel_max   10.0

# Core margins: bottom top left right, in um. The west margin keeps the first
# slice on the M5 tracks of the top.
set core_margin         {0.54 0.54 0.864 0.864}

# Slices stand on this pitch grid, so that their M5 pins meet the top's tracks.
set slice_grid          0.432

# ------------------------------------------------------------------------------
# Strip groups
# ------------------------------------------------------------------------------

# Top modules held at the west end beside the refill and APB pins, and at
# the centre beside the sequencer pins and the clock entry. The broadcast
# stage and reset register of each half stand near its quarter point, each
# strip stage under its own slice, and the transit stages lie between.
set west_modules        {u_apb_bridge u_apb_reset_sync u_regfile u_refill_scheduler}
set centre_modules      {u_line_sequencer u_recip u_config_centre u_core_reset_sync}
set west_quarter_cells  {u_broadcast_west reset_west_n}
set east_quarter_cells  {u_broadcast_east reset_east_n}
set strip_stage_pattern {^(gen_strip\\\[(\d+)\\\]\.u_strip_stage)\.}
set group_density       0.30

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

set tap_master          TAPCELL_ASAP7_75t_L
set tap_distance        25

# One row is left free above and below the slices: the abstract blocks M1 and
# M2 up to the slice edge, on which the boundary rail would otherwise lie.
set slice_row_gap       0.27

# ------------------------------------------------------------------------------
# Routing and pins
# ------------------------------------------------------------------------------

set signal_layers       M2-M7
set clock_layers        M4-M7
set top_routing_layer   M7
set pin_layer_north     M5
set pin_layers_south    M5
set pin_layers_west     {M4 M6}

set clock_port          core_clk
set north_ports         {nb_*}
set west_ports          {rf_* apb_*}
set centre_ports        {sq_* core_*}
set south_ports         {scan_*}

# Width of the centre group on the south edge, in um, and pin spacing in tracks.
set centre_span         60.0
set pin_tracks          2

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set rail_width          0.018
set m5_strap            {-width 0.12  -spacing 0.072 -pitch 5.184 -offset 2.592}
set m6_strap            {-width 0.288 -spacing 0.096 -pitch 10.24 -offset 2.56}
set m7_strap            {-width 0.544 -spacing 0.256 -pitch 8.64  -offset 4.32}
# M8 and M9 at a pitch of 12 um keep the M7 runs down to the slices short.
# At 24 um the top's share of the drop was 1.17%, over its 1.0%.
set m8_strap            {-width 1.6   -spacing 1.0   -pitch 12.0  -offset 6.0}
set m9_strap            {-width 1.6   -spacing 1.0   -pitch 12.0  -offset 6.0}

# Cut pitches that keep pdngen's via arrays within the deck's cut spacing.
set v6_cut_pitch        0.078
set v7_cut_pitch        0.078
set v8_cut_pitch        0.114

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Plain flops and their scan twins of the same drive and Vt
set scan_enable_port    scan_en
set plain_flop_pattern  {^DFFHQN(x[123]_ASAP7_75t_[A-Z]+)$}
set scan_flop_prefix    SDFH
set scan_flop_pattern   SDFH*
set first_stage_pattern {\.stage_1\$}

# Chains by clock domain, each with its scan input and output ports
set scan_chains         {{core_clk {scan_in[32] scan_out[32]} {scan_in[33] scan_out[33]}}
                         {apb_pclk {scan_in[34] scan_out[34]}}}

# Band width of the serpentine that orders each chain, in um
set scan_band           5.0
set scan_buffer_master  BUFx2_ASAP7_75t_R

# Buffer between each port that switches and the logic behind it
set port_buffer         BUFx2_ASAP7_75t_R

# Hold padding of the core clock's inputs beyond their budgets, in ps, read
# by the constraints. Flat timing counted the refill inputs' hold 21.7 ps
# below the routed repair's (A0, -3.7 ps flat at the routed margin of
# 18 ps), and the sequencer inputs' as much once those were padded; each ps
# more at FF costs these paths some 2.7 ps of setup at SS.
set input_hold_allowance 10

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Every site lies within the reach of a group's centre along the wires; the
# target is 15 um, less what the legalizer moves a group. Two flops a group
# give the groups beside the register file the late change's sticky flags.
# The north port-buffer rows hold no register, so their groups hold no flop.
set spare_prefix        spare
set spare_reach         13.5
set spare_gates         {INVx1_ASAP7_75t_L 3 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2}
set spare_mux           {AO22x1_ASAP7_75t_L INVx1_ASAP7_75t_L}
set spare_flops         {SDFHx1_ASAP7_75t_L 2}
set spare_bare_flops    0
set spare_tie           TIELOx1_ASAP7_75t_L
set spare_clock_port    core_clk

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The strip is mostly wires: a low density keeps the cells from crowding the
# buses' tracks.
set place_density       0.35
set dont_use_cells      {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# Largest fanout that the repair after placement leaves on a net
set max_fanout          48

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

set picture_layers      {M7}
set picture_resolution  0.2
