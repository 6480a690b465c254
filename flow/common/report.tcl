# ==============================================================================
# report.tcl
# Stage timing, area and congestion reports
# ==============================================================================

# Worst slack to any pin of a list, or "none" where no path is timed.
proc worst_slack_to {pins} {
    if {[llength $pins] == 0} {
        return none
    }
    set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        return none
    }
    return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

proc worst_slack_from {objects} {
    if {[llength $objects] == 0} {
        return none
    }
    set paths [find_timing_paths -from $objects -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        return none
    }
    return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

proc report_stage {stage} {
    set report_dir $::results_dir/reports
    file mkdir $report_dir
    set file $report_dir/$stage.rpt

    report_design_area > $file
    report_worst_slack -max -digits 1 >> $file
    report_tns -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 >> $file
}
