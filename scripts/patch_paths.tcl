source flow/settings.tcl
source flow/procs.tcl

proc fail {message} {
    error "patch_paths: FAIL $message"
}

foreach name {PATCH_DB PATCH_SPEF PATCH_CORNER PATCH_EDITS PATCH_OUT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "the environment variable $name is not set"
    }
}
set corner $::env(PATCH_CORNER)
set out_file $::env(PATCH_OUT)
file delete -force $out_file
foreach file [list $::env(PATCH_DB) $::env(PATCH_SPEF) $::env(PATCH_EDITS)] {
    if {![file readable $file]} {
        fail "$file cannot be read"
    }
}
if {$corner ni {slow fast}} {
    fail "PATCH_CORNER must be slow or fast, not $corner"
}

# the revised block with the sign-off's parasitics of one corner
read_db $::env(PATCH_DB)
source flow/libraries.tcl
set ::clock_tree_built 1
read_mode_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[catch {read_spef -corner $corner $::env(PATCH_SPEF)} message]} {
    fail "read_spef refused $::env(PATCH_SPEF): $message"
}

# the used spares and the nets that the revision wired
set spares {}
set nets {}
set channel [open $::env(PATCH_EDITS)]
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        spare {
            lappend spares [list [lindex $fields 1] [lindex $fields 2]]
        }
        connect {
            lappend nets [lindex $fields 4]
        }
    }
}
close $channel
if {![llength $spares]} {
    fail "$::env(PATCH_EDITS) names no used spare"
}

proc find_net {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    fail "net $name is not in the layout"
}

set report [open $out_file w]
puts $report "# corner $corner, parasitics $::env(PATCH_SPEF)"

# routed length of each wired net against the 150 um of the spare spread
puts $report "\nnet\tpins\twire_um\tover_150_um"
foreach name [lsort -unique $nets] {
    set net [find_net $name]
    set wire [$net getWire]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$wire eq "NULL"} {
        if {$pins > 1} {
            fail "net $name has $pins pins and no wire"
        }
        puts $report "$name\t$pins\t0.0\tno"
        continue
    }
    set length [expr {double([$wire getLength]) / $dbu}]
    puts $report [format "%s\t%d\t%.1f\t%s" $name $pins $length [expr {$length > 150.0 ? "yes" : "no"}]]
}

# worst path through each used spare's output: setup at the slow corner, hold at the fast one
set check [expr {$corner eq "slow" ? "max" : "min"}]
puts $report "\ngate\tspare\tpin\tcheck\tslack_ns\tstart\tend"
foreach entry $spares {
    lassign $entry gate spare
    set inst [$block findInst $spare]
    if {$inst eq "NULL"} {
        fail "spare $spare is not in the layout"
    }
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output [[$iterm getMTerm] getName]
        }
    }
    if {$output eq ""} {
        fail "spare $spare drives no net"
    }
    set last_pin $spare/$output
    set paths [find_timing_paths -through [get_pins $spare/$output] -path_delay $check -corner $corner]
    if {![llength $paths]} {
        fail "no timed path runs through $spare/$output"
    }
    set path [lindex $paths 0]
    puts $report [format "%s\t%s\t%s\t%s\t%.3f\t%s\t%s" $gate $spare $output [expr {$check eq "max" ? "setup" : "hold"}] \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# the path through the last gate of the patch in full
close $report
sta::redirect_file_append_begin $out_file
puts "\n# worst path through $last_pin"
report_checks -through [get_pins $last_pin] -path_delay $check -corner $corner -fields {slew cap fanout} -digits 3
sta::redirect_file_end
puts "patch_paths: $out_file"
