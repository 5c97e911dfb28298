# Timing of a stage at each loaded corner, appended to $report, with a summary line in the log
foreach view_corner $corners {
    set summary [format "%s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f (ps)" $stage $view_corner \
        [worst_slack -max -corner $view_corner] [total_negative_slack -max -corner $view_corner] \
        [worst_slack -min -corner $view_corner] [total_negative_slack -min -corner $view_corner]]
    puts $summary
    set file [open $report a]
    puts $file $summary
    close $file
}
foreach view_corner $corners {
    report_clock_skew -setup -corner $view_corner -digits 1 >> $report
    report_clock_skew -hold -corner $view_corner -digits 1 >> $report
    report_clock_latency -corner $view_corner -digits 1 >> $report
}
report_checks -path_delay max -corner [lindex $corners 0] -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -corner [lindex $corners end] -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
