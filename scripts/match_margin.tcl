source flow/settings.tcl
source flow/procs.tcl

proc fail {message} {
    puts "match_margin: FAIL $message"
    exit 1
}

proc need_env {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "the environment variable $name is not set"
    }
    return [string trim $::env($name)]
}

set db_file [need_env MATCH_DB]
set spef_file [need_env MATCH_SPEF]
set out_file [need_env MATCH_OUT]
set fixed_budget [need_env MATCH_FIXED_NS]
file delete -force $out_file
foreach {file what} [list $db_file database $spef_file "parasitics file" $flow_sdc "constraints file"] {
    if {![file readable $file]} {
        fail "$what $file cannot be read"
    }
}

# slow corner alone, with the sign-off's parasitics
read_db $db_file
define_corners slow
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
set ::clock_tree_built 1
read_checked_sdc $flow_sdc
if {[catch {read_spef $spef_file} message]} {
    fail "$spef_file was not read: $message"
}

set inputs [get_ports {match_valid match_domains*}]
set outputs [get_ports {match_restart match_timestamp*}]
if {[llength $inputs] != 9 || [llength $outputs] != 49} {
    fail "the match interface has [llength $inputs] inputs and [llength $outputs] outputs, not 9 and 49"
}

proc worst {direction ports} {
    set paths [expr {$direction eq "in" ? [find_timing_paths -from $ports -path_delay max -group_path_count 1] \
        : [find_timing_paths -to $ports -path_delay max -group_path_count 1]}]
    if {![llength $paths]} {
        fail "no timed path [expr {$direction eq "in" ? "from" : "to"}] the match ports"
    }
    set path [lindex $paths 0]
    list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

# the budget of the constraints, then the same outside delay fixed at the 140 MHz figure
set rows {}
set period [get_property [get_clocks clk] period]
foreach {label budget} [list "65% of [format %.2f $period] ns" [expr {0.65 * $period}] "fixed" $fixed_budget] {
    set_input_delay {*}$clk_arrival -max $budget $inputs
    set_output_delay {*}$clk_arrival -max $budget $outputs
    foreach direction {in out} ports [list $inputs $outputs] {
        lassign [worst $direction $ports] slack start end
        lappend rows [format "%s\t%.3f\t%s\t%.3f\t%s\t%s" $label $budget $direction $slack $start $end]
    }
}

set channel [open $out_file w]
puts $channel "budget\tbudget_ns\tdirection\tslack_ns\tstartpoint\tendpoint"
puts $channel [join $rows \n]
close $channel
puts [join $rows \n]
puts "match_margin: written to $out_file"
