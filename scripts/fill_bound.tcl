source flow/settings.tcl
source flow/procs.tcl

proc fail {message} {
    puts "fill_bound: FAIL $message"
    exit 1
}

proc need_env {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "the environment variable $name is not set"
    }
    return [string trim $::env($name)]
}

proc need_file {file what} {
    if {![file readable $file]} {
        fail "$what $file cannot be read"
    }
    return $file
}

set def_file [need_env FILL_DEF]
set out_dir [need_env FILL_OUT]
set modes [expr {[info exists ::env(FILL_MODES)] && [string trim $::env(FILL_MODES)] ne "" ? $::env(FILL_MODES) : "func shift mbist"}]
set reference [expr {[info exists ::env(FILL_REFERENCE)] ? [string trim $::env(FILL_REFERENCE)] : ""}]
set delta_count [expr {[info exists ::env(FILL_DELTAS)] ? [string trim $::env(FILL_DELTAS)] : 10}]
set sdc_dir [expr {[info exists ::env(FILL_SDC_DIR)] && [string trim $::env(FILL_SDC_DIR)] ne "" ? [string trim $::env(FILL_SDC_DIR)] : "constraints"}]

# the extraction of the sign-off: the kit's rules, its cut resistances in ohms, and the
# capacitance of one extraction scaled for the slow and fast corners
set rules_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set corner_scale {slow 1.12 fast 0.88}
set corner_libs [dict create slow $slow_libs fast $fast_libs]

# inputs
need_file $def_file "layout"
need_file $rules_file "extraction rules"
foreach file [concat $tech_lef $cell_lefs $slow_libs $fast_libs] {
    need_file $file "kit view"
}
foreach mode $modes {
    need_file $sdc_dir/$mode.sdc "constraints file"
}
if {$reference ne ""} {
    need_file $reference "reference slacks"
}
if {![string is integer -strict $delta_count] || $delta_count < 1} {
    fail "FILL_DELTAS must be a positive number, not '$delta_count'"
}

# a failed run leaves no results behind
file mkdir $out_dir
foreach old [glob -nocomplain -directory $out_dir *.spef *.tsv] {
    file delete $old
}

# layout
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
if {[catch {read_def $def_file} message]} {
    fail "read_def refused $def_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $design} {
    fail "$def_file holds no block $design"
}

# fill as ground metal
# every fill shape becomes a box of one special wire on VSS, and the fill itself is removed
# so that no shape is counted twice
set ground [$block findNet VSS]
if {$ground eq "NULL" || [$ground getSigType] ne "GROUND"} {
    fail "$def_file has no ground net VSS"
}
set fills [$block getFills]
set fill_layers [dict create]
if {[llength $fills]} {
    set swire [odb::dbSWire_create $ground ROUTED]
    foreach fill $fills {
        set box [$fill getRect]
        set layer [$fill getTechLayer]
        set shape [odb::dbSBox_create $swire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] FILLWIRE]
        if {$shape eq "NULL" || $shape eq ""} {
            fail "no VSS box could be made on [$layer getName] at [$box xMin] [$box yMin]"
        }
        dict incr fill_layers [$layer getName]
    }
    foreach fill $fills {
        odb::dbFill_destroy $fill
    }
    if {[llength [$swire getWires]] != [llength $fills]} {
        fail "[llength [$swire getWires]] VSS boxes were made of [llength $fills] fill shapes"
    }
}
puts "fill_bound: [llength $fills] fill shapes grounded on VSS: $fill_layers"

# extraction
foreach {layer ohms} $cut_ohms {
    set cut [[ord::get_db_tech] findLayer $layer]
    if {$cut eq "NULL"} {
        fail "the technology has no cut layer $layer"
    }
    $cut setResistance $ohms
}
define_process_corner -ext_model_index 0 X
if {[catch {extract_parasitics -ext_model_file $rules_file} message]} {
    fail "extract_parasitics failed: $message"
}
set raw_spef $out_dir/extracted.spef
write_spef $raw_spef

# corner files
proc scaled_spef {source target scale} {
    set in [open $source]
    set out [open $target w]
    set found 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\*C_UNIT\s+1(\.0*)?\s+PF\s*$} $line]} {
            puts $out "*C_UNIT $scale PF"
            set found 1
            break
        }
        puts $out $line
    }
    fcopy $in $out
    close $in
    close $out
    if {!$found} {
        fail "$source has no *C_UNIT 1 PF line to scale"
    }
}
set spef_files [dict create]
dict for {corner scale} $corner_scale {
    dict set spef_files $corner $out_dir/$corner.spef
    scaled_spef $raw_spef $out_dir/$corner.spef $scale
}

# libraries and parasitics
foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
dict for {corner file} $spef_files {
    if {[catch {read_spef -name $corner $file} message]} {
        fail "read_spef refused $file: $message"
    }
}

# every driver with loads must have parasitics from the file, or it is timed as a bare pin
proc check_annotation {scene} {
    sta::redirect_string_begin
    set failed [catch {report_parasitic_annotation -report_unannotated} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        fail "report_parasitic_annotation failed in scene $scene: $message"
    }
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
        ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        fail "cannot read the report of report_parasitic_annotation in scene $scene"
    }
    set missing {}
    foreach line [lrange [split $text \n] 1 end] {
        set name [string map {\\ {}} [string trim $line]]
        if {$name eq "" || [string match Found* $name]} continue
        if {[string first / $name] < 0} {
            set bterm [$::block findBTerm $name]
            set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        } else {
            set iterm [$::block findITerm $name]
            set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
            # an open output, as a spare cell has, drives no wire
            if {$iterm ne "NULL" && $net eq "NULL" && [$iterm isOutputSignal]} continue
        }
        if {$net eq "NULL"} {
            fail "unannotated driver $name of scene $scene is not in the layout"
        }
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend missing $name
        }
    }
    if {[llength $missing] || $partial} {
        fail "scene $scene leaves [llength $missing] drivers with loads without parasitics and $partial in part (first: [lrange $missing 0 4])"
    }
}

# modes
# the constraints are read after the parasitics, as the sign-off reads them, because the port
# delays take their reference pin from the propagated clock arrivals
set ::clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set scenes {}
foreach mode $modes {
    set_mode $mode
    foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libs $corner] -spef $corner
        lappend scenes [list ${mode}_$corner $mode $corner]
    }
    if {[catch {read_checked_sdc $sdc_dir/$mode.sdc} message]} {
        fail "$sdc_dir/$mode.sdc did not load: $message"
    }
    foreach clock [all_clocks] {
        if {[llength [get_property $clock sources]]} {
            set_propagated_clock $clock
        }
    }
    set_operating_conditions -analysis_type on_chip_variation
}
foreach scene $scenes {
    check_annotation [lindex $scene 0]
}

# slack of every endpoint
proc ns {seconds} {
    format %.6f [expr {$seconds * 1e9}]
}
proc end_net {pin} {
    set net [$pin net]
    if {$net eq "NULL" || $net eq ""} {
        return -
    }
    get_full_name $net
}
set slacks [dict create]
set slack_file $out_dir/slacks.tsv
set channel [open $slack_file.part w]
puts $channel "# layout $def_file, fill shapes grounded: [llength $fills]"
puts $channel [join {mode corner side role endpoint slack startpoint net} \t]
foreach scene $scenes {
    lassign $scene name mode corner
    foreach side {max min} {
        set ends [find_timing_paths -path_delay $side -scene $name -group_path_count 10000000 -endpoint_path_count 1]
        if {![llength $ends]} {
            fail "scene $name has no $side paths"
        }
        foreach end $ends {
            set pin [$end pin]
            set key [list $mode $corner $side [$end check_role] [get_full_name $pin]]
            set slack [ns [$end slack]]
            if {[dict exists $slacks $key] && [dict get $slacks $key] <= $slack} continue
            dict set slacks $key $slack
            puts $channel [join [concat $key $slack [get_full_name [get_property $end startpoint]] [end_net $pin]] \t]
        }
    }
}
close $channel
file rename -force $slack_file.part $slack_file
puts "fill_bound: [dict size $slacks] endpoint slacks written to $slack_file"

# endpoints that lost most against the reference, with the nets of their paths
if {$reference ne ""} {
    set before [dict create]
    set channel [open $reference]
    while {[gets $channel line] >= 0} {
        if {[string match #* $line] || [string match mode\t* $line]} continue
        set fields [split $line \t]
        if {[llength $fields] != 8} {
            close $channel
            fail "$reference has a line of [llength $fields] fields: $line"
        }
        dict set before [lrange $fields 0 4] [lindex $fields 5]
    }
    close $channel
    # setup at the slow corner and hold at the fast one, a row per endpoint with every mode
    # that loses as much there
    set losses [dict create max {} min {}]
    dict for {key slack} $slacks {
        if {![dict exists $before $key]} continue
        lassign $key mode corner side role endpoint
        if {$corner ne [dict get {max slow min fast} $side]} continue
        set delta [expr {$slack - [dict get $before $key]}]
        if {[dict exists $losses $side $endpoint]} {
            set kept [dict get $losses $side $endpoint]
            if {abs($delta - [lindex $kept 0]) < 1e-4} {
                lset kept 1 [concat [lindex $kept 1] $mode]
                dict set losses $side $endpoint $kept
                continue
            }
            if {$delta > [lindex $kept 0]} continue
        }
        dict set losses $side $endpoint [list $delta [list $mode] $key]
    }
    if {![dict size [dict get $losses max]] || ![dict size [dict get $losses min]]} {
        fail "no endpoint of $reference is timed here"
    }
    set delta_file $out_dir/deltas.tsv
    set channel [open $delta_file w]
    puts $channel "# endpoints of $reference whose slack fell most; nets are those of the path here, from its start"
    puts $channel [join {modes corner side role endpoint slack_before slack delta nets} \t]
    set worst {}
    foreach side {max min} {
        lappend worst {*}[lrange [lsort -real -index 0 [dict values [dict get $losses $side]]] 0 [expr {$delta_count - 1}]]
    }
    foreach loss $worst {
        lassign $loss delta loss_modes key
        lassign $key mode corner side role endpoint
        set pin [get_pins -quiet $endpoint]
        if {![llength $pin]} {
            set pin [get_ports $endpoint]
        }
        set ends [find_timing_paths -to $pin -path_delay $side -scene ${mode}_$corner -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends] != 1} {
            fail "no $side path ends at $endpoint in scene ${mode}_$corner"
        }
        set nets {}
        foreach path_pin [lreverse [[[lindex $ends 0] path] pins]] {
            set net [end_net $path_pin]
            if {$net ne "-" && $net ni $nets} {
                lappend nets $net
            }
        }
        puts $channel [join [list [join [lsort -unique $loss_modes] ,] $corner $side $role $endpoint [dict get $before $key] \
            [dict get $slacks $key] [format %.6f $delta] [join $nets ,]] \t]
    }
    close $channel
    puts "fill_bound: the $delta_count largest setup and hold losses against $reference written to $delta_file"
}
