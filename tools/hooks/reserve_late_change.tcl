# ==============================================================================
# reserve_late_change.tcl
# Late-change reserve on the grant paths
# ==============================================================================

# Placement and repair see the bank grant and the visit strobe short by the
# level's reserve, so that the routed A0 keeps that much slack for the B1
# spare-cell logic.
set_path_margin -setup -comment "late-change reserve" -to $::grant_ends $::late_change_reserve
set_path_margin -setup -comment "late-change reserve" -from $::visit_registers $::late_change_reserve
