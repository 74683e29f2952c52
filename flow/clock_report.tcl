# insertion and skew of each clock at both corners, derates included
set report [open $timing_dir/clock.txt w]
foreach corner {slow fast} {
    with_output_to_variable latency {report_clock_latency -corner $corner -digits 3}
    puts $report "corner $corner\n$latency"
}
close $report
puts [exec cat $timing_dir/clock.txt]
