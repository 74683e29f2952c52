source flow/settings.tcl
source flow/procs.tcl

proc fail {message} {
    error "spare_leaves: $message"
}

proc need_env {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "the environment variable $name is not set"
    }
    return [string trim $::env($name)]
}

set db_file [need_env SPARE_LEAVES_DB]
set parasitics_dir [need_env SPARE_LEAVES_PARASITICS]
set out_dir [need_env SPARE_LEAVES_OUT]
set spef_file $parasitics_dir/slow_1p08V_125C.spef
# with SPARE_LEAVES_CLOCKED set, every spare flop must already be a sink of the tree
set need_clocked [expr {[info exists ::env(SPARE_LEAVES_CLOCKED)] && $::env(SPARE_LEAVES_CLOCKED) eq "1"}]
set table_file $out_dir/spare_leaves.tsv
set record_file $out_dir/spare_leaves.rst
file delete -force $table_file $record_file

if {![file readable $db_file]} {
    fail "database $db_file cannot be read"
}
if {![file readable $spef_file]} {
    fail "parasitics file $spef_file cannot be read"
}

# design at the slow corner alone
# with one corner the arrival of a pin is the slow corner's, where several would give the worst of all
read_db $db_file
define_corners slow
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
set ::clock_tree_built 1
set_mode func
read_checked_sdc $flow_sdc
read_spef $spef_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock wire per micron, as the layout estimates it
set channel [open $platform_dir/setRC.tcl]
set rc_script [read $channel]
close $channel
if {![regexp -line {^\s*set_wire_rc\s+-clock\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $rc_script -> wire_kohm wire_pf_per_um]} {
    fail "$platform_dir/setRC.tcl sets no clock wire RC"
}
set wire_ohm_per_um [expr {$wire_kohm * 1000.0}]

# sign-off parasitics by net
# the nets of the tree are taken from the file as text, so that one net can be read again with a
# new wire and then restored
set channel [open $spef_file]
set spef_text [read $channel]
close $channel
set name_start [string first "\n*NAME_MAP" $spef_text]
set first_net [string first "\n*D_NET" $spef_text]
if {$name_start < 0 || $first_net < 0} {
    fail "$spef_file has no name map or no nets"
}
set spef_header [string range $spef_text 0 $name_start]
if {![regexp -line {^\*C_UNIT\s+\S+\s+PF$} $spef_header] ||
    ![regexp -line {^\*R_UNIT\s+1\s+OHM$} $spef_header]} {
    fail "$spef_file has no capacitance unit in PF or no resistance unit of 1 OHM"
}
set name_map {}
foreach line [split [string range $spef_text $name_start $first_net] \n] {
    if {[regexp {^(\*\d+)\s+(\S+)$} $line -> index name]} {
        dict set name_map $index $name
    }
}
set net_starts {}
foreach match [regexp -all -indices -inline {\n\*D_NET [^\n]*\n} $spef_text] {
    lappend net_starts [lindex $match 0]
}
lappend net_starts [string length $spef_text]
set net_text {}
foreach start [lrange $net_starts 0 end-1] end [lrange $net_starts 1 end] {
    set section [string range $spef_text [expr {$start + 1}] $end]
    regexp {^\*D_NET (\S+)} $section -> key
    if {[dict exists $name_map $key]} {
        set key [dict get $name_map $key]
    }
    dict set net_text [string map {\\ {}} $key] $section
}
unset spef_text net_starts

# the name map written out, since a file of one net carries no map
proc spef_names {text} {
    set result ""
    set at 0
    foreach match [regexp -all -indices -inline {\*\d+} $text] {
        lassign $match start end
        set key [string range $text $start $end]
        append result [string range $text $at [expr {$start - 1}]]
        append result [expr {[dict exists $::name_map $key] ? [dict get $::name_map $key] : $key}]
        set at [expr {$end + 1}]
    }
    append result [string range $text $at end]
}

proc net_section {name} {
    set key [string map {\\ {}} $name]
    if {![dict exists $::net_text $key]} {
        fail "$::spef_file has no parasitics for net $name"
    }
    spef_names [dict get $::net_text $key]
}

# a file that the timer reads only in part gives warnings alone, which are taken as a failure here
proc read_net_spef {file sections} {
    set channel [open $file w]
    puts $channel $::spef_header
    foreach section $sections {
        puts $channel [string trimright $section]\n
    }
    close $channel
    sta::redirect_string_begin
    set failed [catch {read_spef $file} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed || [regexp {WARNING|ERROR} $text]} {
        fail "$file was not read whole: $message $text"
    }
}

# tree from the clock port
# every net below clk is visited once, and a net below a clock gate is marked gated; sequential
# cells and macros end the walk, whether their pin is a clock or not
set root_port [$block findBTerm clk]
if {$root_port eq "NULL" || [$root_port getNet] eq "NULL"} {
    fail "the database has no clk port on a net"
}
set pending [list [$root_port getNet] 0]
array set gated_net {}
set walked {}
while {[llength $pending]} {
    set gated [lindex $pending end]
    set net [lindex $pending end-1]
    set pending [lrange $pending 0 end-2]
    if {[info exists gated_net($net)]} continue
    set gated_net($net) $gated
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set lib_cell [get_lib_cells -quiet */[$master getName]]
        if {$lib_cell eq ""} continue
        set clock_gate [get_property $lib_cell is_clock_gate]
        if {!$clock_gate && [get_property $lib_cell is_sequential]} continue
        set through_gate [expr {$gated || $clock_gate}]
        dict incr walked [$master getName]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet] $through_gate
            }
        }
    }
}
puts "clock tree cells walked: $walked"

proc sink_pin {iterm} {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        return 1
    }
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    expr {$pin ne "" && [get_property $pin is_register_clock]}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    fail "leaf net [$net getName] has no driver"
}

proc pin_point {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# leaf nets
set leaves {}
set gated_leaves 0
set full_leaves 0
foreach net [array names gated_net] {
    set sinks {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
            if {[sink_pin $iterm]} {
                lappend sinks $iterm
            }
        }
    }
    if {![llength $sinks]} continue
    set driver [driver_of $net]
    if {$gated_net($net)} {
        incr gated_leaves
        continue
    }
    set fanout [expr {[llength $loads] + [llength [$net getBTerms]]}]
    if {$fanout >= 8} {
        incr full_leaves
        continue
    }
    set points [list [pin_point $driver]]
    foreach iterm $loads {
        lappend points [pin_point $iterm]
    }
    lappend leaves [dict create net $net driver $driver loads $loads fanout $fanout points $points]
}
puts "leaf nets: [expr {[llength $leaves] + $gated_leaves + $full_leaves}], behind a clock gate $gated_leaves, with eight or more sinks $full_leaves, eligible [llength $leaves]"
if {![llength $leaves]} {
    fail "no leaf net of the clk tree is eligible"
}

# arrival of the active edge, the falling edge taken off behind an inverter
set half_period [expr {[get_property [get_clocks clk] period] / 2}]
proc arrival {name} {
    set pin [get_pins $name]
    return [pin_arrival $pin]
}

proc pin_arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
        fail "pin [get_full_name $pin] has no arrival"
    }
    if {[get_property $pin arrival_min_rise] >= $::half_period} {
        set value [expr {$value - $::half_period}]
    }
    return $value
}

proc tree_mean {} {
    set sum 0.0
    set pins [all_registers -clock clk -clock_pins]
    foreach pin $pins {
        set sum [expr {$sum + [pin_arrival $pin]}]
    }
    expr {$sum / [llength $pins]}
}

proc deviation {names mean} {
    set largest 0.0
    foreach name $names {
        set offset [expr {abs([arrival $name] - $mean)}]
        if {$offset > $largest} {
            set largest $offset
        }
    }
    return $largest
}

set tree_mean_before [tree_mean]
puts [format "tree mean arrival %.4f ns over %d clock pins" $tree_mean_before [llength [all_registers -clock clk -clock_pins]]]

# spare clusters
set clusters {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_c\d+)_} [$inst getName] -> cluster]} {
        dict set clusters $cluster 1
    }
}
if {![dict size $clusters]} {
    fail "the database holds no spare cluster"
}
set clusters [lsort [dict keys $clusters]]

set table [open $table_file.part w]
puts $table [join {cluster flop leaf_net driver driver_cell tap_pin distance_um driver_distance_um sinks_before fanout_after arrival_before_ns arrival_after_ns largest_change_ps new_sink_arrival_ns deviation_before_ps deviation_after_ps skew_change_ps sinks state} \t]
set rows {}
set clocked 0
set scratch $out_dir/leaf_net.spef

foreach cluster $clusters {
    set flop [$block findInst ${cluster}_flop]
    if {$flop eq "NULL"} {
        fail "cluster $cluster has no flip-flop ${cluster}_flop"
    }
    set clock_pin [$flop findITerm CLK]
    lassign [pin_point $clock_pin] flop_x flop_y

    # a flop that the tree already clocks needs no new wire
    set own_net [$clock_pin getNet]
    if {$own_net ne "NULL" && [info exists gated_net($own_net)]} {
        if {$gated_net($own_net)} {
            fail "${cluster}_flop is clocked behind a clock gate"
        }
        set driver [driver_of $own_net]
        lassign [pin_point $driver] driver_x driver_y
        set driver_distance [expr {abs($driver_x - $flop_x) + abs($driver_y - $flop_y)}]
        set loads {}
        foreach iterm [$own_net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        set sink_names [lmap iterm $loads {pin_name $iterm}]
        set arrivals [lmap name $sink_names {arrival $name}]
        set deviation_now [format %.2f [expr {[deviation $sink_names $tree_mean_before] * 1000}]]
        set fanout [expr {[llength $loads] + [llength [$own_net getBTerms]]}]
        set row [list $cluster ${cluster}_flop [$own_net getName] [pin_name $driver] [[[$driver getInst] getMaster] getName] \
            [pin_name $clock_pin] 0.0 [format %.1f [expr {double($driver_distance) / $dbu}]] [llength $loads] $fanout \
            [format %.4f [tcl::mathfunc::max {*}$arrivals]] [format %.4f [tcl::mathfunc::max {*}$arrivals]] 0.00 \
            [format %.4f [arrival ${cluster}_flop/CLK]] $deviation_now $deviation_now 0.00 [join $sink_names ,] clocked]
        puts $table [join $row \t]
        lappend rows $row
        incr clocked
        puts "$cluster clocked by [$own_net getName], [lrange $row 7 13]"
        continue
    }
    if {$need_clocked} {
        fail "${cluster}_flop is not clocked by the tree"
    }

    # nearest eligible leaf
    # the distance is taken to the nearest pin of the net, driver or sink, because a metal fix
    # taps the leaf where it passes closest, and that length is the load that the leaf gains
    set best {}
    foreach leaf $leaves {
        set pin_index 0
        foreach point [dict get $leaf points] {
            set distance [expr {abs([lindex $point 0] - $flop_x) + abs([lindex $point 1] - $flop_y)}]
            if {![llength $best] || $distance < [lindex $best 1]} {
                set best [list $leaf $distance $pin_index]
            }
            incr pin_index
        }
    }
    lassign $best leaf distance tap_index
    set net [dict get $leaf net]
    set net_name [$net getName]
    set driver [dict get $leaf driver]
    set loads [dict get $leaf loads]
    set tap [lindex [concat [list $driver] $loads] $tap_index]
    lassign [pin_point $driver] driver_x driver_y
    set driver_distance [expr {abs($driver_x - $flop_x) + abs($driver_y - $flop_y)}]
    set sink_names [lmap iterm $loads {pin_name $iterm}]
    set before [lmap name $sink_names {arrival $name}]
    set deviation_before [deviation $sink_names $tree_mean_before]

    # new wire on the leaf
    # the added wire runs the Manhattan distance from the tap pin at the clock wire RC, as a T of
    # two half resistances around its whole capacitance; the file's capacitance unit scales it too
    set original [net_section $net_name]
    set length [expr {double($distance) / $dbu}]
    set half_resistance [expr {$wire_ohm_per_um * $length / 2}]
    set wire_cap [expr {$wire_pf_per_um * $length}]
    if {![regexp {^\*D_NET (\S+) (\S+)} $original -> spef_net total_cap]} {
        fail "the parasitics of $net_name have no total capacitance"
    }
    set tap_node "[[$tap getInst] getName]:[[$tap getMTerm] getName]"
    set spare_node "${cluster}_flop:CLK"
    set middle_node "$spef_net:900001"
    set extended [regsub {^\*D_NET (\S+) (\S+)} $original "*D_NET \\1 [expr {$total_cap + $wire_cap}]"]
    set tap_key ""
    foreach {line node} [regexp -all -line -inline {^\*I (\S+) } $extended] {
        if {[string map {\\ {}} $node] eq [string map {\\ {}} $tap_node]} {
            set tap_key $node
        }
    }
    if {$tap_key eq ""} {
        fail "the parasitics of $net_name have no node for pin [pin_name $tap]"
    }
    foreach {section line} [list *CONN "*I $spare_node I" \
        *CAP "99001 $middle_node $wire_cap" \
        *RES "99001 $tap_key $middle_node $half_resistance\n99002 $middle_node $spare_node $half_resistance"] {
        set at [string first "\n$section\n" $extended]
        if {$at < 0} {
            fail "the parasitics of $net_name have no $section section"
        }
        set at [expr {$at + [string length $section] + 2}]
        set extended "[string range $extended 0 [expr {$at - 1}]]$line\n[string range $extended $at end]"
    }

    # spare clock on the leaf
    # the spare flop and its tie net are marked dont-touch, and the database refuses to reconnect a
    # marked object, so the marks are lifted for the change and put back after it
    # the tie net has no parasitics while the pin is away, which the timer warns of, but it feeds
    # only spare inputs and no clock arrival depends on it
    set tie_net [$clock_pin getNet]
    set kept [list $flop [$flop isDoNotTouch] $net [$net isDoNotTouch]]
    if {$tie_net ne "NULL"} {
        lappend kept $tie_net [$tie_net isDoNotTouch]
    }
    foreach {object mark} $kept {
        $object setDoNotTouch 0
    }
    $clock_pin disconnect
    $clock_pin connect $net
    read_net_spef $scratch [list $extended]
    set after [lmap name $sink_names {arrival $name}]
    set spare_arrival [arrival ${cluster}_flop/CLK]
    set tree_mean_after [tree_mean]
    set deviation_after [deviation [concat $sink_names [list ${cluster}_flop/CLK]] $tree_mean_after]
    set fanout_after [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]

    # back as it was
    $clock_pin disconnect
    if {$tie_net ne "NULL"} {
        $clock_pin connect $tie_net
    }
    foreach {object mark} $kept {
        $object setDoNotTouch $mark
    }
    set restored [list $original]
    if {$tie_net ne "NULL"} {
        lappend restored [net_section [$tie_net getName]]
    }
    read_net_spef $scratch $restored
    foreach name $sink_names value $before {
        if {abs([arrival $name] - $value) > 1e-6} {
            fail "$name arrives at [arrival $name] ns once $cluster is restored, not $value ns"
        }
    }

    set largest_change 0.0
    foreach old $before new $after {
        set change [expr {($new - $old) * 1000.0}]
        if {abs($change) > abs($largest_change)} {
            set largest_change $change
        }
    }
    set row [list $cluster ${cluster}_flop $net_name [pin_name $driver] [[[$driver getInst] getMaster] getName] [pin_name $tap] \
        [format %.1f $length] [format %.1f [expr {double($driver_distance) / $dbu}]] [llength $loads] $fanout_after \
        [format %.4f [tcl::mathfunc::max {*}$before]] [format %.4f [tcl::mathfunc::max {*}$after]] [format %.2f $largest_change] \
        [format %.4f $spare_arrival] [format %.2f [expr {$deviation_before * 1000}]] [format %.2f [expr {$deviation_after * 1000}]] \
        [format %.2f [expr {($deviation_after - $deviation_before) * 1000}]] [join $sink_names ,] unclocked]
    puts $table [join $row \t]
    lappend rows $row
    puts "$cluster [lrange $row 2 2] [lrange $row 6 16]"
}
close $table
file delete -force $scratch

# summary
set near 0
set farthest 0.0
set largest_change 0.0
set largest_fanout 0
foreach row $rows {
    lassign $row cluster flop net driver cell tap length driver_length sinks fanout before after change
    if {$length <= 150.0} {
        incr near
    }
    set farthest [expr {max($farthest, $length)}]
    if {abs($change) > abs($largest_change)} {
        set largest_change $change
    }
    set largest_fanout [expr {max($largest_fanout, $fanout)}]
}
if {$largest_fanout > 8} {
    fail "a leaf would drive $largest_fanout sinks"
}

# record table
set record_rows [list {cluster {leaf net} state sinks {distance (um)} {arrival (ns)} {change (ps)} {new sink (ns)} {skew change (ps)}}]
foreach row $rows {
    lassign $row cluster flop net driver cell tap length driver_length sinks fanout before after change spare deviation_before deviation_after skew names state
    lappend record_rows [list $cluster ``$net`` $state $sinks $length $before $change $spare $skew]
}
set widths {}
foreach heading [lindex $record_rows 0] {
    lappend widths 0
}
foreach row $record_rows {
    set widths [lmap width $widths field $row {expr {max($width, [string length $field])}}]
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
set lines [lmap row $record_rows {string trimright [join [lmap width $widths field $row {format %-*s $width $field}] "  "]}]
set record [open $record_file.part w]
puts $record [join [concat [list $rule [lindex $lines 0] $rule] [lrange $lines 1 end] [list $rule]] \n]
close $record
file rename -force $table_file.part $table_file
file rename -force $record_file.part $record_file

puts [format "spare_leaves: %d clusters, %d clocked by the tree, %d within 150 um of their leaf, farthest %.1f um, largest change on an existing sink %.2f ps, largest fanout after %d" \
    [llength $rows] $clocked $near $farthest $largest_change $largest_fanout]
