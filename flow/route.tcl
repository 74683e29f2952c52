source flow/settings.tcl
source flow/procs.tcl

read_db $build_dir/cts/5_cts.odb
source flow/libraries.tcl
set ::clock_tree_built 1
read_mode_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set timing_dir $build_dir/route

# layers
# Metal2 carries the pin escapes of the SRAMs and cells, so it keeps most of its tracks in reserve
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment Metal2 $metal2_adjustment
set_global_routing_layer_adjustment Metal3 $metal3_adjustment
set_global_routing_layer_adjustment Metal4-TopMetal1 $upper_adjustment

# global route
global_route -congestion_report_file $timing_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
source flow/timing_report.tcl
file rename -force $timing_dir/timing.txt $timing_dir/global_route_timing.txt

# repair on global routes
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# antennas
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
global_connect
check_placement

# decoupling capacitance, ahead of the router so that it sees the cells' Metal1
if {$decap_insertion} {
    source flow/decap.tcl
    check_placement
}
write_db $timing_dir/6_1_global_route.odb

# detailed route
detailed_route -output_drc $timing_dir/drc.rpt -verbose 1
detailed_route -check_only -output_drc $timing_dir/drc_check.rpt
set violations [regexp -all -line {^\s*violation type} [exec cat $timing_dir/drc_check.rpt]]
set wiring_faults [check_wiring]
set antenna_faults [check_antennas]
write_db $timing_dir/6_route.odb

# timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $timing_dir/6_route.spef
read_spef $timing_dir/6_route.spef
source flow/timing_report.tcl
source flow/clock_report.tcl

set wire_length 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set wire_length [expr {$wire_length + [$wire getLength]}]
    }
}
set summary [open $timing_dir/route.txt w]
puts $summary "router_violations $violations"
puts $summary "wiring_faults $wiring_faults"
puts $summary "antenna_faults $antenna_faults"
puts $summary [format "wire_length_um %.0f" [microns $wire_length]]
puts $summary "instances [llength [$block getInsts]]"
close $summary
puts [exec cat $timing_dir/route.txt]
