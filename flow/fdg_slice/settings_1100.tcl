# ==============================================================================
# settings_1100.tcl
# Slice settings of the 1.1 GHz grade that differ from A0's
# ==============================================================================

# The grade replaces A0 as it stands (GIFU-FDG Specification, section 10.4):
# its die, bank places and pin map are those of A0's floorplan. The lane
# fences are sized from the grade's own netlist.
set outline_def [env_or OUTLINE_DEF $project_dir/build/fdg_slice/pnr/floorplan.def]

# The grade takes A0's B1 change (GIFU-FDG Specification, section 10.5). Its
# spare gates are SLVT, whose stall path is about 36 ps shorter than with
# LVT gates, so that the B1 logic keeps about 65 ps over its need at 909 ps.
# The spare flops stay LVT.
set spare_gates  {INVx1_ASAP7_75t_SL 3 NAND2x1_ASAP7_75t_SL 2 NOR2x1_ASAP7_75t_SL 2}
set spare_mux    {AO22x1_ASAP7_75t_SL INVx1_ASAP7_75t_SL}

# On the grade's first layout with A0's 300 ps, the B1 change took 335 ps on
# the bank grant and 338 ps on the visit strobe (flow, slow corner). Its
# paths start at the lanes' head registers, whose A0 gates and wires to the
# spare groups took about 45 ps more than in A0, against a strobe register
# that the grade drives faster. With the lanes' read terms formed in A0, the
# stall path reached a head_blocked register through advance 2.6 ps late
# with 360 ps kept. The grade keeps 400 ps.
set late_change_reserve 400

# The repairs, which no limit holds to a fanout, gave the scan enable's tree
# on the placed slice one net of 110 loads against the floorplan check's
# 64 once the reserve above rose to 400 ps.
set scan_enable_fanout 64
