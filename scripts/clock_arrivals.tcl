source flow/settings.tcl
source flow/procs.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib [set ${::env(CORNER)}_libs] {
    read_liberty $lib
}
read_def $::env(LAYOUT_DEF)
set ::clock_tree_built 1
if {[catch {read_sdc $flow_sdc} failure]} {
    error "clock_arrivals: $flow_sdc was not read: $failure"
}
read_spef $::env(LAYOUT_SPEF)

# late and early arrival of the active edge at every register and macro clock pin
# a pin behind an inverter rises with the falling edge of its clock at half the period, which is taken off
foreach clock [all_clocks] {
    set name [get_property $clock name]
    set half_period [expr {[get_property $clock period] / 2}]
    foreach pin [all_registers -clock $name -clock_pins] {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$early >= $half_period} {
            set late [expr {$late - $half_period}]
            set early [expr {$early - $half_period}]
        }
        puts [format "arrival %s %s %.4f %.4f" $name [get_full_name $pin] $late $early]
    }
}
