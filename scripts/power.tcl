source flow/settings.tcl
source flow/procs.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}

# corners
# the SRAM has no view at -40 C, so its -55 C view stands in at the fast corner
set corner_libs [dict create \
    typ_1p20V_25C [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib] \
    slow_1p08V_125C $slow_libs \
    fast_1p32V_m40C $fast_libs]
define_corners {*}[dict keys $corner_libs]
dict for {corner libs} $corner_libs {
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
    puts "LIBERTY $corner [lsearch -inline $libs *$sram_master*]"
}

read_def $::env(POWER_DEF)
set ::clock_tree_built 1
# openroad runs the body of with_output_to_variable in its own scope, so read_checked_sdc would
# read nothing here
if {[catch {read_sdc $flow_sdc} failure]} {
    error "power: $flow_sdc was not read: $failure"
}
if {[llength [all_clocks]] == 0} {
    error "$flow_sdc defines no clock"
}

# parasitics
# the rules hold one typical model, so the slow and fast corners scale every capacitance by
# 1.12 and 0.88 through the unit of the file, as the sign-off extraction does
set out_dir $::env(POWER_OUT)
set typical_spef $::env(POWER_SPEF)
if {$typical_spef eq ""} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set typical_spef $out_dir/typ_1p20V_25C.spef
    write_spef $typical_spef
}
read_spef -corner typ_1p20V_25C $typical_spef
set channel [open $typical_spef]
set typical [read $channel]
close $channel
foreach {corner scale} {slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88} {
    if {![regsub -line {^\*C_UNIT 1 PF$} $typical "*C_UNIT $scale PF" scaled]} {
        error "no capacitance unit of 1 PF in $typical_spef"
    }
    set spef $out_dir/$corner.spef
    set channel [open $spef w]
    puts -nonewline $channel $scaled
    close $channel
    read_spef -corner $corner $spef
    file delete $spef
}
unset typical scaled

set macros [get_cells -filter "ref_name == $sram_master"]
if {[llength $macros] == 0} {
    error "the layout has no $sram_master"
}

# every run covers the same pins, so each file replaces all activity of the one before
foreach {run saif} $::env(POWER_RUNS) {
    read_saif -scope $::env(POWER_SCOPE) $saif
    with_output_to_variable annotation {report_activity_annotation -report_unannotated}
    set annotated 0
    set unannotated 0
    set open_outputs 0
    foreach line [split $annotation \n] {
        if {[regexp {^\s*(vcd|saif|user|input|constant|unannotated)\s+(\d+)\s*$} $line -> kind count]} {
            puts $line
            if {$kind eq "unannotated"} {
                set unannotated $count
            } elseif {$kind in {vcd saif}} {
                incr annotated $count
            }
        } elseif {[regexp {^\s*(\S+)\s*$} $line -> pin] && ![regexp {^(Unannotated|-+)} $pin]} {
            # an output without a net, as the spares have, switches nothing and has no activity to take
            set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
            if {$inst ne "NULL"} {
                set iterm [$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]
                if {$iterm ne "NULL" && [$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
                    incr open_outputs
                    continue
                }
            }
            puts "UNANNOTATED $run $pin"
        }
    }
    puts "OPEN_OUTPUTS $run $open_outputs"
    set unannotated [expr {$unannotated - $open_outputs}]
    puts "ANNOTATION $run $annotated $unannotated"

    # the report runs in a scope of its own, so the corner is a global
    foreach ::corner [dict keys $corner_libs] {
        with_output_to_variable report {report_power -scene $::corner -digits 6}
        puts "# $run $corner"
        puts $report
        foreach line [split $report \n] {
            if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
                puts "POWER $run $corner $group $internal $switching $leakage $total"
            }
        }

        set scene [sta::find_scene $corner]
        foreach macro $macros {
            lassign [sta::instance_power $macro $scene] internal switching leakage total
            puts "MACRO $run $corner [string map {\\ {}} [get_full_name $macro]] $internal $switching $leakage"
        }
    }
}
