source flow/settings.tcl
source flow/procs.tcl
source flow/eco_settings.tcl
source flow/eco_procs.tcl

read_db $eco_dir/hold/2_hold.odb
source flow/libraries.tcl
set ::clock_tree_built 1
read_mode_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set route_dir $eco_dir/route
file mkdir $route_dir

# layers as in the block's own route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment Metal2 $metal2_adjustment
set_global_routing_layer_adjustment Metal3 $metal3_adjustment
set_global_routing_layer_adjustment Metal4-TopMetal1 $upper_adjustment

# the nets that the patch and the hold repair left without wires
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend unrouted $net
}
set channel [open $route_dir/rerouted_nets.txt w]
puts $channel [join [lsort [lmap net $unrouted {$net getName}]] \n]
close $channel
puts "nets to route: [llength $unrouted]"

# global routes for those nets alone
# the incremental router takes only nets edited in its session, so each one's first pin is
# connected again inside the session
global_route -start_incremental
foreach net $unrouted {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} continue
    $iterm disconnect
    $iterm connect $net
}
global_route -end_incremental

# detailed route; the wires already in place are kept, and antenna violations are cured
detailed_route -output_drc $route_dir/drc.rpt -verbose 1
detailed_route -check_only -output_drc $route_dir/drc_check.rpt
set violations [regexp -all -line {^\s*violation type} [exec cat $route_dir/drc_check.rpt]]
set wiring_faults [check_wiring]
set antenna_faults [check_antennas -report_file $route_dir/antenna.rpt]
write_db $route_dir/3_route.odb

# timing on the flow's extraction
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $route_dir/3_route.spef
read_spef $route_dir/3_route.spef
set timing_dir $route_dir
source flow/timing_report.tcl

set summary [open $route_dir/route.txt w]
puts $summary "nets_routed [llength $unrouted]"
puts $summary "router_violations $violations"
puts $summary "wiring_faults $wiring_faults"
puts $summary "antenna_faults $antenna_faults"
close $summary
puts [exec cat $route_dir/route.txt]
if {$violations || $wiring_faults || $antenna_faults} {
    error "eco_route: the rerouted block is not clean"
}
