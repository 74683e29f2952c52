source flow/settings.tcl
source flow/procs.tcl
source flow/eco_settings.tcl
source flow/eco_procs.tcl

read_db $eco_hold_start
source flow/libraries.tcl
set ::clock_tree_built 1
read_mode_constraints
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set hold_dir $eco_dir/hold

# a routed start still holds its fillers, which leave no room for the repair's cells
remove_plain_fillers
file mkdir $hold_dir

# the start's sign-off parasitics over placement estimates, which then serve the nets that the
# patch and the repair make
source $platform_dir/setRC.tcl
estimate_parasitics -placement
read_start_parasitics
set before [net_pins]
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [[$inst getMaster] getName]
}

proc hold_endpoints {margin} {
    set count 0
    foreach scene {fast shift_fast} {
        foreach end [find_timing_paths -path_delay min -scene $scene -group_path_count 1000000 -slack_max $margin] {
            incr count
        }
    }
    return $count
}

set report [open $hold_dir/hold.txt w]
puts $report [format "before_hold_wns_fast_ns %.3f" [worst_slack -min -scene fast]]
puts $report [format "before_hold_wns_shift_fast_ns %.3f" [worst_slack -min -scene shift_fast]]
puts $report [format "before_setup_wns_slow_ns %.3f" [worst_slack -max -scene slow]]
puts $report "before_endpoints_under_margin [hold_endpoints $eco_hold_margin]"
report_checks -path_delay min -scene fast -group_path_count 5 -fields {fanout capacitance slew} -digits 3 > $hold_dir/hold_paths_before.txt

# the new cones load their leaf registers further, past the fanout limit on some
repair_design -match_cell_footprint

# hold repair with the margin that the sign-off target needs, keeping setup
# without -hold_missed_only the repair also pads ends that already meet the margin, which took
# 1,834 buffers in a trial; resizing keeps each footprint and no cell is moved, so the start's
# cells stay where they are
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -match_cell_footprint -skip_cell_moves

# new and resized cells are placed, every other cell stays where it is
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne [[$inst getMaster] getName]} {
        lappend changed_cells $name
    }
}
global_connect
place_new_cells $changed_cells
set touched [release_touched_nets $before $hold_dir/touched_nets.txt]

puts $report [format "after_hold_wns_fast_ns %.3f" [worst_slack -min -scene fast]]
puts $report [format "after_hold_wns_shift_fast_ns %.3f" [worst_slack -min -scene shift_fast]]
puts $report [format "after_setup_wns_slow_ns %.3f" [worst_slack -max -scene slow]]
puts $report "after_endpoints_under_margin [hold_endpoints $eco_hold_margin]"
puts $report "cells_changed [llength $changed_cells]"
puts $report "nets_touched [llength $touched]"
close $report
puts [exec cat $hold_dir/hold.txt]
report_checks -path_delay min -scene fast -group_path_count 5 -fields {fanout capacitance slew} -digits 3 > $hold_dir/hold_paths_after.txt

write_db $hold_dir/2_hold.odb
