# ==============================================================================
# settings.tcl
# Slice floorplan, grid and placement settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

set bank_master  fakeram_256x64
set macro_views  [list [list $platform_dir/lef/$bank_master.lef \
                             $platform_dir/lib/NLDM/$bank_master.lib]]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Cells and banks over the core; the aspect is the first outline's 104 x 128 um.
set target_utilization  0.53
set aspect_ratio        [expr {104.0 / 128.0}]

# Core margins: bottom top left right, in um. The banks stand flush with the
# west and east die edges, and the north and south margins keep the M5 straps
# clear of the pins.
set core_margin         {0.54 0.54 0.0 0.0}

# Width on the M5 track and site grid, height in row pairs, so that the top's
# rails and tracks run on through every copy.
set width_grid          0.432
set height_grid         0.54

# The die that the rule above gave at RTL freeze, in um. It stays when the
# cells change, since the top's slice places and pins are built on it.
set die_size            {118.8 147.42}

# ------------------------------------------------------------------------------
# Banks and keep-outs
# ------------------------------------------------------------------------------

# Rows stop this far from a bank: room for the router to reach the pin edge.
set bank_halo           1.08

# Stacked banks stand this many M4 tracks apart. Flush banks left the router
# M4 wires at their pin-edge corners too close to the bank's obstruction.
set bank_gap_tracks     3

# Each lane's logic is held beside its bank's pin edge at this density.
set lane_fence          1
set lane_density        0.70

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

set tap_master          TAPCELL_ASAP7_75t_L
set tap_distance        25

# ------------------------------------------------------------------------------
# Routing and pins
# ------------------------------------------------------------------------------

set signal_layers       M2-M6
set clock_layers        M4-M6
set top_routing_layer   M6
set pin_layer_north     M5
set pin_layer_south     M5

set clock_port          core_clk
set north_ports         {nb_*}
set south_ports         {fill_* seq_* cfg_* stat_* scan_* spare_* rst_n core_clk}

# Pitch of the south group, in M5 tracks, and the corner keep-out of the north row.
set south_pin_tracks    3
set north_pin_margin    4.0

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set rail_width          0.018
set m5_strap            {-width 0.12  -spacing 0.072 -pitch 2.592 -offset 1.296}
set m6_strap            {-width 0.288 -spacing 0.096 -pitch 5.12  -offset 2.56}
set bank_m5_strap       {-width 0.12  -spacing 0.072 -pitch 2.592 -offset 0.6}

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
set scan_chains         {{core_clk {scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}
                                   {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]}}}

# Band width of the serpentine that orders each chain, in um
set scan_band           5.0
set scan_buffer_master  BUFx2_ASAP7_75t_R

# Each chain's scan output gets a buffer beside its pin on the south edge,
# on the routed layout (eco_ports.tcl), and the finish starts from that
# stage. The chains' output buffers stand by their last flops, in the north
# rows, and drove 143 um of wire inside the slice, so that the pin's edge at
# the top took up to 366 ps against the 320 ps limit. Placing those buffers
# by the pins before the tree moved the whole placement and cost the worst
# setup path 82 ps at the 1.1 GHz grade.
set pin_buffers         {scan_out* BUFx4_ASAP7_75t_R}
set finish_start        eco

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Every site lies within the reach of a group's centre along the wires; the
# target is 15 um, less what the legalizer moves a group.
set spare_prefix        spare
set spare_reach         13.5
set spare_gates         {INVx1_ASAP7_75t_L 3 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2}
set spare_mux           {AO22x1_ASAP7_75t_L INVx1_ASAP7_75t_L}
set spare_flops         {SDFHx1_ASAP7_75t_L 2}
set spare_tie           TIELOx1_ASAP7_75t_L
set spare_clock_port    core_clk

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density       0.62

# Weak xp cells crowd the pins; scan flops and clock gates come only from the
# netlist.
set dont_use_cells      {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
# Ends of the bank grant and start of the visit strobe, whose paths keep
# setup slack for the late-change logic, in ps.
set grant_pins          {ce_in we_in addr_in*}
set visit_pattern       *visit_control?strobe*
set late_change_reserve 300
# Nets kept by the RTL that the late change loads or rewires. The repairs
# leave them, and so their gates, as they are.
set late_change_nets    {start u_visit_control.strobe_blocked gen_lane*.u_lane.head_ready
                         gen_lane*.u_lane.low_fill_read}

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

set picture_layers      {M6}
set picture_resolution  0.125
