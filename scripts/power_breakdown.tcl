source flow/settings.tcl
source flow/procs.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}

# the typical corner alone, as the breakdown is read there
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib
read_def $::env(POWER_DEF)
set ::clock_tree_built 1
if {[catch {read_sdc $flow_sdc} failure]} {
    error "power_breakdown: $flow_sdc was not read: $failure"
}
if {[llength [all_clocks]] == 0} {
    error "power_breakdown: $flow_sdc defines no clock"
}
read_spef $::env(POWER_SPEF)

set out_dir $::env(POWER_OUT)
set scene [sta::cmd_scene]
set flops [get_cells -filter "ref_name =~ sg13g2_*df*"]
set data_pins {}
foreach pin_name {D Q Q_N SCD SCE} {
    foreach pin [get_pins -quiet -of_objects $flops -filter "lib_pin_name == $pin_name"] {
        lappend data_pins $pin
    }
}
puts "FLOPS [llength $flops] DATA_PINS [llength $data_pins]"

# every instance, then the registers again with their data held, which leaves their clock's share
foreach {run saif} $::env(POWER_RUNS) {
    read_saif -scope $::env(POWER_SCOPE) $saif
    set channel [open $out_dir/$run.instances.tsv w]
    puts $channel "instance\tmaster\tinternal_w\tswitching_w\tleakage_w"
    foreach inst [get_cells *] {
        lassign [sta::instance_power $inst $scene] internal switching leakage total
        puts $channel "[string map {\\ {}} [get_full_name $inst]]\t[get_property $inst ref_name]\t$internal\t$switching\t$leakage"
    }
    close $channel

    set_power_activity -pins $data_pins -activity 0 -duty 0
    set channel [open $out_dir/$run.register_clock.tsv w]
    puts $channel "instance\tinternal_w"
    foreach inst $flops {
        lassign [sta::instance_power $inst $scene] internal switching leakage total
        puts $channel "[string map {\\ {}} [get_full_name $inst]]\t$internal"
    }
    close $channel
    puts "RUN $run done"
}
