source flow/settings.tcl
source flow/procs.tcl

read_db $build_dir/grid/3_grid.odb
source flow/libraries.tcl
read_checked_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set start_utilization [expr {$used / $core_area}]
puts [format "place: utilization at the start %.4f" $start_utilization]

# ports
buffer_ports -inputs -outputs
# the port buffering leaves out inputs held by case analysis, which switch in scan test
foreach port {test_mode scan_en} {
    insert_buffer -buffer_cell sg13g2_buf_1 -net $port -buffer_name ${port}_input -net_name ${port}_buffered
}

# global placement
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
repair_design

# legal rows, so that the rails reach every cell
detailed_placement
global_connect

set timing_dir $build_dir/place
source flow/timing_report.tcl
source flow/checks.tcl

set summary [open $build_dir/place/place.txt w]
puts $summary [format "start_utilization %.4f" $start_utilization]
puts $summary "instances [llength [$block getInsts]]"
close $summary

write_db $build_dir/place/4_place.odb
write_def $build_dir/place/4_place.def
