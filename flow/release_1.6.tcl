# release 1.6: release 1.5 with a head buffer of HEAD_DEPTH + 4 markers and the reset flags
# sampled by the clock that reads them, on release 1.5's outline and pins
source flow/release_1.5.tcl

# constraints
# the block's with the reset exceptions of the sampled flags
set sdc_dir constraints/release_1.6
set flow_sdc $sdc_dir/func.sdc
set shift_sdc $sdc_dir/shift.sdc

# floorplan
# the starting utilization that the larger head buffers give on the same outline
set planned_utilization 0.663
