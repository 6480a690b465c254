# ==============================================================================
# release_late_change.tcl
# Late-change reserve taken back before the reports
# ==============================================================================

set_path_margin -setup -to $::grant_ends 0
set_path_margin -setup -from $::visit_registers 0
