# release 2.3: release 2.2 with release 1.6's head buffer and sampled reset flags, on release
# 2.2's outline and pins
source flow/release_2.2.tcl

# constraints
# the grade's with the reset exceptions of the sampled flags
set sdc_dir constraints/release_2.3
set flow_sdc $sdc_dir/func.sdc
set shift_sdc $sdc_dir/shift.sdc

# floorplan
# the starting utilization that the larger head buffers give on the same outline
set planned_utilization 0.549
