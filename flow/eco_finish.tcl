source flow/settings.tcl
source flow/procs.tcl
source flow/eco_settings.tcl

read_db $eco_dir/route/3_route.odb
source flow/libraries.tcl
set ::clock_tree_built 1
read_mode_constraints
read_spef $eco_dir/route/3_route.spef
set block [ord::get_db_block]
set finish_dir $eco_dir/finish
file mkdir $finish_dir

# fillers, as in the block's own finish
filler_placement $filler_cells
global_connect

# final checks
detailed_route -check_only -output_drc $finish_dir/drc.rpt
set violations [regexp -all -line {^\s*violation type} [exec cat $finish_dir/drc.rpt]]
set wiring_faults [check_wiring]
set antenna_faults [check_antennas -report_file $finish_dir/antenna.rpt]
set timing_dir $finish_dir
source flow/timing_report.tcl
source flow/checks.tcl

write_db $finish_dir/7_final.odb
write_def $finish_dir/$design.def
write_verilog -remove_cells $filler_cells $finish_dir/$design.v

set summary [open $finish_dir/finish.txt w]
puts $summary "router_violations $violations"
puts $summary "wiring_faults $wiring_faults"
puts $summary "antenna_faults $antenna_faults"
puts $summary "instances [llength [$block getInsts]]"
close $summary
puts [exec cat $finish_dir/finish.txt]
if {$violations || $wiring_faults || $antenna_faults} {
    error "eco_finish: the patched block is not clean"
}
