source flow/settings.tcl
source flow/procs.tcl

proc fail {message} {
    error "hold_paths: $message"
}

proc need_env {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "the environment variable $name is not set"
    }
    return [string trim $::env($name)]
}

set db_file [need_env HOLD_DB]
set spef_file [need_env HOLD_SPEF]
set corner [need_env HOLD_CORNER]
set out_file [need_env HOLD_OUT]
set path_count [need_env HOLD_PATHS]
set modes [expr {[info exists ::env(HOLD_MODES)] && [string trim $::env(HOLD_MODES)] ne "" ? $::env(HOLD_MODES) : "func shift"}]
set endpoint_file [expr {[info exists ::env(HOLD_ENDPOINTS)] ? [string trim $::env(HOLD_ENDPOINTS)] : ""}]

# a failed run leaves no table behind, not even an older one
set net_file [file rootname $out_file]_nets.tsv
file delete -force $out_file $net_file

if {![string is integer -strict $path_count] || $path_count < 1} {
    fail "HOLD_PATHS must be a positive number, not '$path_count'"
}
if {![file readable $db_file]} {
    fail "database $db_file cannot be read"
}
if {$spef_file ne "none" && ![file readable $spef_file]} {
    fail "SPEF file $spef_file cannot be read"
}
foreach mode $modes {
    if {$mode ni {func shift}} {
        fail "mode $mode is not loaded by read_mode_constraints (func, shift)"
    }
}
set wanted_endpoints {}
if {$endpoint_file ne ""} {
    if {![file readable $endpoint_file]} {
        fail "endpoint file $endpoint_file cannot be read"
    }
    set channel [open $endpoint_file]
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line]} {
            lappend wanted_endpoints [split [regsub -all {\s+} $line " "] " "]
        }
    }
    close $channel
}

# the design as the stages load it
read_db $db_file
source flow/libraries.tcl
set ::clock_tree_built 1
read_mode_constraints
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set scene_names [lmap scene [sta::scenes] {$scene name}]
set mode_scene [dict create func $corner shift shift_$corner]
foreach mode $modes {
    if {[dict get $mode_scene $mode] ni $scene_names} {
        fail "scene [dict get $mode_scene $mode] of mode $mode does not exist (scenes: $scene_names)"
    }
}

# the name of a db object as the timer writes it, without the escapes of the SPEF and the reports
proc plain {name} {
    string map {\\ {}} $name
}

proc db_iterm {name} {
    set iterm [$::block findITerm [plain $name]]
    if {$iterm eq "NULL" || $iterm eq ""} {
        fail "pin $name is not in the database"
    }
    return $iterm
}

# parasitics
if {$spef_file eq "none"} {
    set guided 0
    foreach net [$block getNets] {
        if {[llength [$net getGuides]]} {
            incr guided
            break
        }
    }
    if {!$guided} {
        fail "$db_file holds no global-route guides, so its wires cannot be estimated (HOLD_SPEF=none)"
    }
    if {[catch {estimate_parasitics -global_routing} message]} {
        fail "estimate_parasitics -global_routing failed: $message"
    }
    set parasitics "estimate_parasitics -global_routing"
} else {
    set channel [open $spef_file]
    set head [read $channel 4096]
    close $channel
    if {![regexp {\*SPEF} $head] || ![regexp {\*DESIGN\s+"([^"]*)"} $head -> spef_design]} {
        fail "$spef_file has no SPEF header"
    }
    if {$spef_design ne $design} {
        fail "$spef_file describes $spef_design, not $design"
    }
    if {[catch {read_spef $spef_file} message]} {
        fail "read_spef refused $spef_file: $message"
    }
    # every driver whose net reaches a load must have its parasitics from the file: a file cut
    # short or naming no nets leaves drivers to the timer's zero wire, which shortens hold paths
    sta::redirect_string_begin
    set failed [catch {report_parasitic_annotation -report_unannotated} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        fail "report_parasitic_annotation failed: $message"
    }
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
        ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        fail "cannot read the report of report_parasitic_annotation"
    }
    set missing {}
    foreach line [lrange [split $text \n] 1 end] {
        set name [plain [string trim $line]]
        if {$name eq "" || [string match Found* $name]} continue
        if {[string first / $name] < 0} {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                fail "unannotated driver $name is neither a pin nor a port of the database"
            }
            set net [$bterm getNet]
        } else {
            set net [[db_iterm $name] getNet]
        }
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend missing $name
        }
    }
    if {[llength $missing] || $partial} {
        fail "$spef_file leaves [llength $missing] drivers with loads without parasitics and $partial in part\
              (first: [lrange $missing 0 4]); the file is cut short or names other nets"
    }
    set parasitics "read_spef $spef_file"
}
puts "hold_paths: $db_file with $parasitics"

# length of a net: its routed wire, or its global-route guides where it has none; a guide of
# one gcell in width counts from the centre of its first gcell to that of its last
proc net_length {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        return [list [expr {double([$wire getLength]) / $::dbu}] wire]
    }
    set guides [$net getGuides]
    if {[llength $guides]} {
        set length 0
        foreach guide $guides {
            set box [$guide getBox]
            set dx [expr {[$box xMax] - [$box xMin]}]
            set dy [expr {[$box yMax] - [$box yMin]}]
            set length [expr {$length + abs($dx - $dy)}]
        }
        return [list [expr {double($length) / $::dbu}] guide]
    }
    fail "net [$net getName] has neither a routed wire nor global-route guides"
}

# room for delay cells near a pin: the sites of the rows whose centres lie within a square of
# 2 x room_reach around the pin, and which no cell other than a filler covers and no placement
# blockage holds; the instances are put in bins of one row and room_reach width once
set room_reach 20.0
set room_index ""
proc build_room_index {} {
    global block dbu room_reach filler_cells
    set bin [expr {int($room_reach * $dbu)}]
    set ::room_index [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set box [$inst getBBox]
        set filler [expr {[$master getType] eq "CORE_SPACER" || [$master getName] in $filler_cells}]
        for {set x [expr {[$box xMin] / $bin}]} {$x <= ([$box xMax] - 1) / $bin} {incr x} {
            dict lappend ::room_index $x [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $filler]
        }
    }
    set ::room_blockages {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend ::room_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# free sites, of them those under fillers, and the longest run of free sites in one row
proc room_near {pin_name} {
    global block dbu room_reach
    if {$::room_index eq ""} {
        build_room_index
    }
    set iterm [db_iterm $pin_name]
    lassign [$iterm getAvgXY] placed px py
    if {!$placed} {
        fail "pin $pin_name has no shape, so the room near it cannot be counted"
    }
    set reach [expr {int($room_reach * $dbu)}]
    set x0 [expr {$px - $reach}]
    set x1 [expr {$px + $reach}]
    set y0 [expr {$py - $reach}]
    set y1 [expr {$py + $reach}]
    set bin $reach
    set nearby {}
    for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
        if {[dict exists $::room_index $x]} {
            lappend nearby {*}[dict get $::room_index $x]
        }
    }
    set free 0
    set filled 0
    set longest 0
    set rows 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$centre_y < $y0 || $centre_y > $y1 || [$box xMax] < $x0 || [$box xMin] > $x1} continue
        incr rows
        set width [[$row getSite] getWidth]
        set origin [lindex [$row getOrigin] 0]
        set first [expr {max(0, int(ceil(($x0 - $origin - $width / 2.0) / $width)))}]
        set last [expr {min([$row getSiteCount] - 1, int(floor(($x1 - $origin - $width / 2.0) / $width)))}]
        set run 0
        for {set site $first} {$site <= $last} {incr site} {
            set sx0 [expr {$origin + $site * $width}]
            set sx1 [expr {$sx0 + $width}]
            set state free
            foreach blockage $::room_blockages {
                lassign $blockage bx0 by0 bx1 by1
                if {$bx0 < $sx1 && $bx1 > $sx0 && $by0 < [$box yMax] && $by1 > [$box yMin]} {
                    set state taken
                    break
                }
            }
            if {$state eq "free"} {
                foreach cell $nearby {
                    lassign $cell cx0 cy0 cx1 cy1 filler
                    if {$cx0 < $sx1 && $cx1 > $sx0 && $cy0 < [$box yMax] && $cy1 > [$box yMin]} {
                        set state [expr {$filler ? "filler" : "taken"}]
                        if {!$filler} break
                    }
                }
            }
            if {$state eq "taken"} {
                set run 0
                continue
            }
            incr free
            if {$state eq "filler"} {
                incr filled
            }
            incr run
            set longest [expr {max($longest, $run)}]
        }
    }
    if {!$rows} {
        fail "no row lies within $room_reach um of $pin_name"
    }
    list $free $filled $longest
}

proc ns {seconds} {
    expr {$seconds * 1e9}
}

# the timer's report of one path, every pin with its slew, delay and arrival
proc path_report {end_pin edge scene} {
    sta::redirect_string_begin
    set failed [catch {report_checks -${edge}_to $end_pin -path_delay min -scene $scene -path_group clk \
        -format full_clock_expanded -fields {input_pins slew} -digits 6 -no_line_splits} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        fail "report_checks on [get_full_name $end_pin] failed: $message"
    }
    return $text
}

# the report's pins, each as {pin slew delay time cell edge}, in a launch and a capture section,
# and its named adjustments
proc parse_report {text endpoint} {
    set sections {launch {} capture {}}
    set section launch
    set extras {}
    set slack ""
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((.*)\)\s*$} $line -> slew delay time edge pin cell]} {
            if {$section eq "done"} {
                fail "the report of $endpoint has a pin after its required time: $pin"
            }
            dict lappend sections $section [list $pin $slew $delay $time $cell [expr {$edge eq "^" ? "rise" : "fall"}]]
        } elseif {[regexp {^\s*(-?\d+\.\d+)\s+data arrival time} $line -> time]} {
            if {$section eq "launch"} {
                dict set extras arrival $time
                set section capture
            }
        } elseif {[regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(clock uncertainty|clock reconvergence pessimism|library hold time)\s*$} $line -> delay time what]} {
            if {[dict exists $extras $what]} {
                fail "the report of $endpoint gives '$what' twice"
            }
            dict set extras $what $delay
        } elseif {[regexp {^\s*(-?\d+\.\d+)\s+data required time} $line -> time]} {
            dict set extras required $time
            set section done
        } elseif {[regexp {^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)} $line -> value]} {
            set slack $value
        }
    }
    foreach what {arrival required {clock uncertainty} {clock reconvergence pessimism} {library hold time}} {
        if {![dict exists $extras $what]} {
            fail "the report of $endpoint has no '$what'"
        }
    }
    if {$slack eq ""} {
        fail "the report of $endpoint has no slack"
    }
    if {![llength [dict get $sections launch]] || ![llength [dict get $sections capture]]} {
        fail "the report of $endpoint has no clock or data path"
    }
    dict set extras slack $slack
    return [list $sections $extras]
}

# the report rounds each figure to 1e-6 ns, so sums of a dozen of them agree to 1e-5 ns
proc agree {what report object endpoint} {
    if {abs($report - $object) > 1e-5} {
        fail "$what of $endpoint is $report ns in the report and $object ns in the path object"
    }
}

proc is_driver {pin} {
    set object [sta::find_pin $pin]
    if {$object eq "NULL" || $object eq ""} {
        if {[llength [get_ports -quiet $pin]]} {
            return [expr {[get_property [get_ports $pin] direction] eq "input"}]
        }
        fail "the timer has no pin $pin"
    }
    $object is_driver
}

# delays of a clock path from its source, split into the cells' and the wires'
proc split_delays {points} {
    set cell 0.0
    set wire 0.0
    foreach point [lrange $points 1 end] {
        lassign $point pin - delay
        if {[is_driver $pin]} {
            set cell [expr {$cell + $delay}]
        } else {
            set wire [expr {$wire + $delay}]
        }
    }
    list $cell $wire
}

# a net of a path: driver and the load pin that the path takes, with the delays of the arcs
proc net_row {driver_pin load_pin driver_delay wire_delay load_slew scene} {
    if {[string first / $driver_pin] < 0} {
        set bterm [$::block findBTerm $driver_pin]
        if {$bterm eq "NULL"} {
            fail "port $driver_pin is not in the database"
        }
        set net [$bterm getNet]
        set driver_cell port
    } else {
        set iterm [db_iterm $driver_pin]
        set net [$iterm getNet]
        set driver_cell [[[$iterm getInst] getMaster] getName]
    }
    if {$net eq "NULL"} {
        fail "pin $driver_pin has no net"
    }
    if {[[db_iterm $load_pin] getNet] ne $net} {
        fail "$driver_pin and $load_pin are not on one net"
    }
    lassign [net_length $net] length source
    # the timer's net, through the load pin, which is always a pin of an instance
    set sta_pin [sta::find_pin $load_pin]
    if {$sta_pin eq "NULL" || $sta_pin eq ""} {
        fail "the timer has no pin $load_pin"
    }
    set sta_net [$sta_pin net]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
        fail "the timer has no net on $load_pin"
    }
    set capacitance [expr {[$sta_net wire_capacitance [sta::find_scene $scene] min] * 1e15}]
    list [plain [$net getName]] $driver_pin $load_pin $driver_delay $wire_delay $load_slew $length $source $capacitance $driver_cell
}

proc analyse {end mode scene selection} {
    set end_pin [$end pin]
    set endpoint [get_full_name $end_pin]
    set start_pin [get_property $end startpoint]
    set startpoint [get_full_name $start_pin]
    if {[$end check_role] ne "hold"} {
        return [list skip "check [$end check_role]"]
    }
    if {[$start_pin is_top_level_port]} {
        return [list skip "launched at port $startpoint"]
    }
    # the report shows the path of the path end's own edge at the endpoint
    set edge [dict get {^ rise v fall} [$end end_transition]]
    lassign [parse_report [path_report $end_pin $edge $scene] $endpoint] sections extras
    set launch [dict get $sections launch]
    set capture [dict get $sections capture]

    # launch clock: the register's clock pin, just ahead of its output in the report
    set at [lsearch -exact -index 0 $launch $startpoint]
    if {$at < 2} {
        fail "the report of $endpoint does not show the clock path ahead of $startpoint"
    }
    set launch_clock [lrange $launch 0 [expr {$at - 1}]]
    lassign [lindex $launch_clock end] clock_pin - - launch_arrival
    if {![get_property [sta::find_pin $clock_pin] is_register_clock]} {
        fail "$clock_pin ahead of $startpoint is not a register clock pin"
    }
    if {[lindex [split $clock_pin /] 0] ne [lindex [split $startpoint /] 0]} {
        fail "$clock_pin and $startpoint are not pins of one register"
    }
    lassign [split_delays $launch_clock] launch_cell launch_wire
    agree "the sum of the launch clock" [expr {[lindex $launch_clock 0 3] + $launch_cell + $launch_wire}] $launch_arrival $endpoint

    # data path from the register's output
    set data [lrange $launch $at end]
    lassign [lindex $data 0] - - clock_to_output
    if {[lindex $data end 0] ne $endpoint} {
        fail "the report of $endpoint ends at [lindex $data end 0]"
    }
    set cell_delay 0.0
    set wire_delay 0.0
    set cells 0
    set nets {}
    set previous [lindex $data 0]
    foreach point [lrange $data 1 end] {
        lassign $point pin slew delay
        if {[is_driver $pin]} {
            set cell_delay [expr {$cell_delay + $delay}]
            incr cells
        } else {
            set wire_delay [expr {$wire_delay + $delay}]
            lassign $previous driver - driver_delay
            lappend nets [concat data [net_row $driver $pin $driver_delay $delay $slew $scene]]
        }
        set previous $point
    }
    lassign [lindex $data end] - end_slew - arrival - end_edge
    if {$end_edge ne $edge} {
        fail "the report of $endpoint ends at a $end_edge edge, the path end at a $edge edge"
    }
    agree "data arrival" $arrival [ns [$end data_arrival_time]] $endpoint
    agree "the sum of the data path" [expr {$launch_arrival + $clock_to_output + $cell_delay + $wire_delay}] $arrival $endpoint

    # capture clock, and its last two levels: the nets into the clock pin and into its driver
    set capture_pin [get_full_name [get_property $end endpoint_clock_pin]]
    lassign [lindex $capture end] last_pin capture_slew - capture_arrival
    if {$last_pin ne $capture_pin} {
        fail "the capture clock of $endpoint ends at $last_pin, not at $capture_pin"
    }
    agree "capture clock arrival" $capture_arrival [ns [$end target_clk_arrival]] $endpoint
    lassign [split_delays $capture] capture_cell capture_wire
    agree "the sum of the capture clock" [expr {[lindex $capture 0 3] + $capture_cell + $capture_wire}] $capture_arrival $endpoint
    set count [llength $capture]
    if {$count < 4} {
        fail "the capture clock of $endpoint has fewer than two levels"
    }
    set clock_nets {}
    foreach {level load_at} [list clock_leaf [expr {$count - 1}] clock_previous [expr {$count - 3}]] {
        lassign [lindex $capture $load_at] load slew wire
        lassign [lindex $capture [expr {$load_at - 1}]] driver - driver_delay
        if {![is_driver $driver] || [is_driver $load]} {
            fail "the capture clock of $endpoint does not alternate driver and load at $driver and $load"
        }
        lappend clock_nets [concat $level [net_row $driver $load $driver_delay $wire $slew $scene]]
    }
    # the other nets of both clock paths, for the nets file only
    set other_nets {}
    foreach {role points} [list launch_clock $launch_clock capture_clock [lrange $capture 0 end-4]] {
        set previous [lindex $points 0]
        foreach point [lrange $points 1 end] {
            lassign $point pin slew delay
            if {![is_driver $pin]} {
                lassign $previous driver - driver_delay
                lappend other_nets [concat $role [net_row $driver $pin $driver_delay $delay $slew $scene]]
            }
            set previous $point
        }
    }

    set uncertainty [dict get $extras {clock uncertainty}]
    set crpr [dict get $extras {clock reconvergence pessimism}]
    set hold [dict get $extras {library hold time}]
    set required [dict get $extras required]
    set slack [dict get $extras slack]
    agree "library hold time" $hold [ns [$end margin]] $endpoint
    agree "CRPR" $crpr [ns [$end check_crpr]] $endpoint
    agree "required time" $required [ns [$end data_required_time]] $endpoint
    agree "the sum of the required time" [expr {$capture_arrival + $uncertainty + $crpr + $hold}] $required $endpoint
    agree "slack" $slack [ns [$end slack]] $endpoint
    agree "arrival less required" [expr {$arrival - $required}] $slack $endpoint

    set row [list $mode $scene $selection $endpoint $startpoint]
    foreach value [list $slack $launch_arrival $launch_wire $clock_to_output $cell_delay $wire_delay] {
        lappend row [format %.4f $value]
    }
    lappend row $cells
    lappend row $end_edge
    foreach value [list $arrival $end_slew $capture_arrival $capture_wire $capture_slew $hold $uncertainty $crpr $required] {
        lappend row [format %.4f $value]
    }
    lappend row $clock_pin $capture_pin
    lappend row {*}[room_near $endpoint]
    lappend row [join [lmap net $nets {format %s=%.1f [lindex $net 1] [lindex $net 7]}] ,]
    lappend row [join [lmap net $clock_nets {format %s=%.1f [lindex $net 1] [lindex $net 7]}] ,]
    if {[llength $row] != [llength $::columns]} {
        fail "the row of $endpoint has [llength $row] fields for [llength $::columns] columns"
    }
    set net_rows {}
    foreach net [concat $nets $clock_nets $other_nets] {
        lassign $net role name driver load driver_delay wire slew length source capacitance driver_cell
        lappend net_rows [list $mode $selection $endpoint $role $name $driver $driver_cell $load [format %.4f $driver_delay] \
            [format %.4f $wire] [format %.4f $slew] [format %.1f $length] $source [format %.2f $capacitance]]
    }
    return [list row $row $net_rows]
}

set columns {mode scene selection endpoint startpoint slack launch_clock_arrival launch_clock_wire clock_to_output data_cell_delay
    data_wire_delay data_cells end_edge data_arrival end_slew capture_clock_arrival capture_clock_wire capture_clock_slew library_hold
    uncertainty crpr required start_clock_pin capture_clock_pin free_sites_20um filler_sites_20um longest_free_run_20um
    data_nets_um capture_clock_nets_um}
set net_columns {mode selection endpoint role net driver driver_cell load driver_delay wire_delay load_slew length_um length_source wire_cap_ff}

file mkdir [file dirname $out_file]
set rows {}
set net_rows {}
set notes {}
foreach mode $modes {
    set scene [dict get $mode_scene $mode]
    set done {}
    set taken 0
    # ends launched at ports or checked at outputs are left out, so more are asked for until
    # enough remain or the timer has no more
    set asked [expr {2 * $path_count + 20}]
    while {1} {
        set ends [find_timing_paths -path_delay min -scene $scene -path_group clk -group_path_count $asked \
            -endpoint_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            fail "no hold path of clk in scene $scene"
        }
        foreach end $ends {
            if {$taken >= $path_count} break
            set name [get_full_name [$end pin]]
            if {[dict exists $done $name]} continue
            set result [analyse $end $mode $scene worst]
            dict set done $name skipped
            if {[lindex $result 0] eq "skip"} {
                lappend notes "# $mode: $name left out, [lindex $result 1], slack [format %.4f [ns [$end slack]]]"
                continue
            }
            lappend rows [lindex $result 1]
            lappend net_rows {*}[lindex $result 2]
            dict set done $name [lindex $result 1 [lsearch -exact $::columns end_edge]]
            incr taken
        }
        if {$taken >= $path_count || [llength $ends] < $asked} break
        set asked [expr {2 * $asked}]
    }
    if {$taken < $path_count} {
        lappend notes "# $mode: $taken hold endpoints found of $path_count asked for"
    }
    # endpoints asked for by name: the worst path, and with an edge named also the path of
    # that edge where the worst one has the other
    foreach wanted $wanted_endpoints {
        lassign $wanted name edge
        if {$edge ni {"" rise fall}} {
            fail "edge '$edge' of $name in $endpoint_file is neither rise nor fall"
        }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            fail "endpoint $name of $endpoint_file is not a pin of the design"
        }
        if {![dict exists $done $name]} {
            set ends [find_timing_paths -to $pin -path_delay min -scene $scene -path_group clk -group_path_count 1 -endpoint_path_count 1]
            if {[llength $ends] != 1} {
                fail "no hold path of clk ends at $name in scene $scene"
            }
            set result [analyse [lindex $ends 0] $mode $scene worst]
            if {[lindex $result 0] eq "skip"} {
                fail "endpoint $name of $endpoint_file cannot be reported: [lindex $result 1]"
            }
            lappend rows [lindex $result 1]
            lappend net_rows {*}[lindex $result 2]
            dict set done $name [lindex $result 1 [lsearch -exact $::columns end_edge]]
        }
        if {[dict get $done $name] eq "skipped"} {
            fail "endpoint $name of $endpoint_file cannot be reported: its worst path was left out"
        }
        if {$edge eq "" || [dict get $done $name] eq $edge} continue
        set ends [find_timing_paths -${edge}_to $pin -path_delay min -scene $scene -path_group clk -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends] != 1} {
            fail "no $edge hold path of clk ends at $name in scene $scene"
        }
        set result [analyse [lindex $ends 0] $mode $scene $edge]
        if {[lindex $result 0] eq "skip"} {
            fail "endpoint $name of $endpoint_file cannot be reported at $edge: [lindex $result 1]"
        }
        lappend rows [lindex $result 1]
        lappend net_rows {*}[lindex $result 2]
    }
    lappend notes [format "# %s: worst hold slack %.4f ns in scene %s" $mode [worst_slack -min -scene $scene] $scene]
}

set channel [open $out_file w]
puts $channel "# hold paths of clk, corner $corner, database $db_file, parasitics: $parasitics"
puts $channel "# times ns, lengths um; data cells and wires are counted after the start register; the clock wire columns are the wire share\
    of each clock arrival; free_sites_20um counts the row sites within $room_reach um of the end pin that no cell but a filler covers,\
    filler_sites_20um those of them under fillers, longest_free_run_20um the longest run of them in one row"
foreach note $notes {
    puts $channel $note
}
puts $channel [join $columns \t]
foreach row $rows {
    puts $channel [join $row \t]
}
close $channel
set channel [open $net_file w]
puts $channel "# nets of the hold paths in $out_file: data nets from the start register's output, the capture clock's last two nets\
    (clock_leaf, clock_previous) and the other nets of the launch and capture clocks; driver_delay is the delay of the arc into the driver pin"
puts $channel [join $net_columns \t]
foreach row $net_rows {
    puts $channel [join $row \t]
}
close $channel
puts "hold_paths: [llength $rows] paths written to $out_file, [llength $net_rows] nets to $net_file"
foreach note $notes {
    puts $note
}
