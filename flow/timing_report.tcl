# setup at the slow corner, hold at the fast one, ideal clocks
set report [open $timing_dir/timing.txt w]
set setup_wns [worst_slack -max -corner slow]
set setup_tns [total_negative_slack -max -corner slow]
set hold_wns [worst_slack -min -corner fast]
set hold_tns [total_negative_slack -min -corner fast]
puts $report [format "setup_wns_slow_ns %.3f" $setup_wns]
puts $report [format "setup_tns_slow_ns %.3f" $setup_tns]
puts $report [format "hold_wns_fast_ns %.3f" $hold_wns]
puts $report [format "hold_tns_fast_ns %.3f" $hold_tns]
set failing 0
foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -slack_max 0.0] {
    incr failing
}
puts $report "setup_failing_endpoints_slow $failing"
# the shift mode, where the stage has one, holds the test-mode reset tree
if {"shift_slow" in [lmap scene [sta::scenes] {$scene name}]} {
    puts $report [format "setup_wns_shift_slow_ns %.3f" [worst_slack -max -scene shift_slow]]
    puts $report [format "hold_wns_shift_fast_ns %.3f" [worst_slack -min -scene shift_fast]]
}

# worst paths with their depth and the distance their signal travels
puts $report "\nslack_ns\tcells\tdistance_um\tstart\tend\tcells_by_module"
set block [ord::get_db_block]
proc place_of {pin} {
    set block [ord::get_db_block]
    if {[$pin is_top_level_port]} {
        set box [[$block findBTerm [get_full_name $pin]] getBBox]
    } else {
        set box [[$block findInst [get_full_name [$pin instance]]] getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set worst {}
foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1] {
    lappend worst [list [$end slack] $end]
}
foreach entry [lrange [lsort -real -index 0 $worst] 0 39] {
    set end [lindex $entry 1]
    set start [get_property $end startpoint]
    set pins [lreverse [[$end path] pins]]
    set pins [lrange $pins [lsearch -exact $pins $start] end]
    set cells 0
    set distance 0
    set previous ""
    set modules [dict create]
    foreach pin $pins {
        set here [place_of $pin]
        if {$previous ne ""} {
            set distance [expr {$distance + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
        }
        set previous $here
        if {![$pin is_top_level_port] && [$pin is_driver]} {
            incr cells
            set module [regsub {\.[^.]*$} [get_full_name [$pin instance]] {}]
            dict incr modules [expr {$module eq [get_full_name [$pin instance]] ? "top" : $module}]
        }
    }
    puts $report [format "%.3f\t%d\t%.0f\t%s\t%s\t%s" [expr {[$end slack] * 1e9}] $cells [microns $distance] \
        [get_full_name $start] [get_full_name [get_property $end endpoint]] [join [lmap {module count} $modules {string cat $module : $count}] " "]]
}
close $report

report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -fields {fanout capacitance slew} -digits 3 > $timing_dir/setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -fields {fanout capacitance slew} -digits 3 > $timing_dir/hold_paths.txt
puts [exec cat $timing_dir/timing.txt]
