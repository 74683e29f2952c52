source flow/settings.tcl
source flow/procs.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib
read_def $::env(POWER_DEF)
set ::clock_tree_built 1
# openroad runs the body of with_output_to_variable in its own scope, so read_checked_sdc would
# read nothing here
read_sdc $flow_sdc
if {[llength [all_clocks]] == 0} {
    error "$flow_sdc defines no clock"
}

# parasitics
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
}

# every run covers the same pins, so each file replaces all activity of the one before
foreach {run saif} $::env(POWER_RUNS) {
    read_saif -scope $::env(POWER_SCOPE) $saif
    with_output_to_variable annotation {report_activity_annotation}
    puts $annotation
    set annotated 0
    set unannotated 0
    foreach line [split $annotation \n] {
        if {[regexp {^\s*(vcd|saif|user|input|constant|unannotated)\s+(\d+)\s*$} $line -> kind count]} {
            if {$kind eq "unannotated"} {
                set unannotated $count
            } elseif {$kind in {vcd saif}} {
                incr annotated $count
            }
        }
    }
    puts "ANNOTATION $run $annotated $unannotated"

    with_output_to_variable report {report_power -digits 6}
    puts $report
    foreach line [split $report \n] {
        if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
            puts "POWER $run $group $internal $switching $leakage $total"
        }
    }
}
