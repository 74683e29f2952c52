source flow/settings.tcl
source flow/procs.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
source flow/libraries.tcl
read_verilog $build_dir/synth/$design.v
link_design $design

foreach mode {func shift mbist} {
    read_checked_sdc $::env(SDC_DIR)/$mode.sdc
    puts "read_sdc: $mode read, [llength [all_clocks]] clocks"
}
