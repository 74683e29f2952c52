lassign $argv out_dir head_depth
set rtl_files [lrange $argv 2 end]

source flow/settings.tcl

set_thread_count [expr {[info exists ::env(TOOL_THREADS)] ? $::env(TOOL_THREADS) : 8}]

# slow corner, macro last
foreach lib $slow_libs {
    read_liberty $lib
}
read_lef -tech $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
set_dont_use [concat $dont_use_cells $synthesis_dont_use]
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers pair by name with the RTL for the equivalence and sign-off checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# the trial depths override the RTL's own value, which the sign-off netlist keeps
if {$head_depth eq "rtl"} {
    read_rtl -top $design $rtl_files
} else {
    read_rtl -top $design -parameter HEAD_DEPTH=$head_depth $rtl_files
}

# modules stay apart for naming only, so that every cell carries the path of its instance
set_keep_hierarchy -all -across
link_design

# an always-enabled gate would otherwise be removed
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# revision cells: the unused tie cell of each bit has no load, and metal may connect it later
set_dont_touch [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_tie*"]

# a grade's modes source the budgets from constraints/, above their own folder, so that folder
# is named here. A release rebuilt as released reads only what it read then.
if {[info exists ::env(SYNTH_AS_RELEASED)] && $::env(SYNTH_AS_RELEASED) ne ""} {
    puts "synthesis: $::env(SYNTH_AS_RELEASED)"
    read_sdc -read_dir /opt/signoff $flow_sdc
} else {
    read_sdc -read_dir /opt/signoff -read_dir constraints $flow_sdc
}

# the inner stages guide the equivalence check and leave the netlist as it is
if {$head_depth eq "rtl"} {
    file delete -force $out_dir/stages
    synthesize -effort medium -stages $out_dir/stages
} else {
    synthesize -effort medium
}
report_results
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist -flat -paths $out_dir/$design.v

# cell counts
set cells 0
set logic_cells 0
set area 0.0
set logic_area 0.0
set flops 0
set macros 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match RM_IHPSG13_* $master]} {
        incr macros
    }
    if {[string match sg13g2_dfrbp* $master]} {
        incr flops
    }
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_tie* $master]} continue
    incr logic_cells
    set logic_area [expr {$logic_area + $cell_area}]
}
set counts [open $out_dir/counts.tsv w]
puts $counts "head_depth\tcells\tlogic_cells\tflip_flops\tmacros\tarea_um2\tlogic_area_um2"
puts $counts [format "%s\t%d\t%d\t%d\t%d\t%.1f\t%.1f" $head_depth $cells $logic_cells $flops $macros $area $logic_area]
close $counts
