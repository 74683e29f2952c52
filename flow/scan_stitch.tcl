source flow/settings.tcl
source flow/procs.tcl

read_db $build_dir/place/4_place.odb
source flow/libraries.tcl
read_checked_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]

proc center {box} {
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan ports
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
    set port_in [$block findBTerm "scan_in\[$chains\]"]
    set port_out [$block findBTerm "scan_out\[$chains\]"]
    if {$port_out eq "NULL"} {
        error "scan_in\[$chains\] has no scan_out\[$chains\]"
    }
    set in_place($chains) [center [$port_in getBBox]]
    set out_place($chains) [center [$port_out getBBox]]
    incr chains
}
puts "stitch: $chains pairs of scan ports"

# tck domain off the chains
set test_clock_flops [all_registers -clock tck -edge_triggered -cells]
foreach cell $test_clock_flops {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        error "the tck flip-flop [get_full_name $cell] is a scan cell"
    }
}
puts "stitch: [llength $test_clock_flops] tck flip-flops stay plain"

# chain members
set flops {}
set clock_gates 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        lappend flops [list $inst {*}[center [$inst getBBox]]]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
        incr clock_gates
    }
}

# chain ends
# tmu_sync and tmu_reset_sync name their flip-flops first_stage and second_stage. Chains end on
# ordinary registers near the scan_out pins, because a first stage on a port would carry an
# unresolved value out in functional mode.
set first_stage {*.first_stage$*}
set second_stage {*.second_stage$*}
set out_x 0.0
set out_y 0.0
for {set index 0} {$index < $chains} {incr index} {
    set out_x [expr {$out_x + [lindex $out_place($index) 0] / $chains}]
    set out_y [expr {$out_y + [lindex $out_place($index) 1] / $chains}]
}
set candidates {}
foreach flop $flops {
    lassign $flop inst x y
    if {[string match $first_stage [$inst getName]] || [string match $second_stage [$inst getName]]} continue
    lappend candidates [list [expr {abs($x - $out_x) + abs($y - $out_y)}] $flop]
}
set ends [lmap entry [lrange [lsort -real -index 0 $candidates] 0 $chains-1] {lindex $entry 1}]
set ends [lsort -real -index 1 $ends]
set ending [dict create]
foreach flop $ends {
    dict set ending [lindex $flop 0] 1
}
set pool {}
foreach flop $flops {
    if {![dict exists $ending [lindex $flop 0]]} {
        lappend pool $flop
    }
}

# serpentine through bands of the group
# a band height of sqrt(3 * area / count) gives about the shortest walk over evenly spread cells
proc serpentine {group upward} {
    set xs [lmap flop $group {lindex $flop 1}]
    set ys [lmap flop $group {lindex $flop 2}]
    set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], 1.0)}]
    set bottom [tcl::mathfunc::min {*}$ys]
    set span [expr {max([tcl::mathfunc::max {*}$ys] - $bottom, 1.0)}]
    set band_height [expr {sqrt(3.0 * $width * $span / [llength $group])}]
    set keyed {}
    foreach flop $group {
        set band [expr {int(([lindex $flop 2] - $bottom) / $band_height)}]
        set along [expr {$band % 2 ? -[lindex $flop 1] : [lindex $flop 1]}]
        lappend keyed [list $band $along $flop]
    }
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer -index 0 [expr {$upward ? "-increasing" : "-decreasing"}] $keyed]
    lmap entry $keyed {lindex $entry 2}
}

# reverse stretches that shorten the chain, up to 60 places long, keeping both ends
proc shorten {order} {
    set xs [lmap flop $order {lindex $flop 1}]
    set ys [lmap flop $order {lindex $flop 2}]
    set last [expr {[llength $order] - 2}]
    set improved 1
    while {$improved} {
        set improved 0
        for {set i 1} {$i < $last} {incr i} {
            set ax [lindex $xs $i-1]
            set ay [lindex $ys $i-1]
            set bx [lindex $xs $i]
            set by [lindex $ys $i]
            set before [expr {abs($ax - $bx) + abs($ay - $by)}]
            for {set j [expr {$i + 1}]} {$j <= min($last, $i + 60)} {incr j} {
                set cx [lindex $xs $j]
                set cy [lindex $ys $j]
                set dx [lindex $xs $j+1]
                set dy [lindex $ys $j+1]
                set gain [expr {$before + abs($cx - $dx) + abs($cy - $dy) - abs($ax - $cx) - abs($ay - $cy) - abs($bx - $dx) - abs($by - $dy)}]
                if {$gain > 1e-6} {
                    set order [lreplace $order $i $j {*}[lreverse [lrange $order $i $j]]]
                    set xs [lreplace $xs $i $j {*}[lreverse [lrange $xs $i $j]]]
                    set ys [lreplace $ys $i $j {*}[lreverse [lrange $ys $i $j]]]
                    set bx $cx
                    set by $cy
                    set before [expr {abs($ax - $bx) + abs($ay - $by)}]
                    set improved 1
                }
            }
        }
    }
    return $order
}

proc mean_x {group} {
    expr {[tcl::mathop::+ {*}[lmap flop $group {lindex $flop 1}]] / [llength $group]}
}

# chain order
# each chain takes an upright strip of equal count, in the order of the pins, and runs north
# through one half of it and back south through the other
set pool [lsort -real -index 1 $pool]
set by_pin {}
for {set index 0} {$index < $chains} {incr index} {
    lappend by_pin [list $index [lindex $out_place($index) 0]]
}
set by_pin [lsort -real -index 1 $by_pin]
set size [expr {[llength $pool] / $chains}]
set extra [expr {[llength $pool] % $chains}]
set first 0
for {set strip 0} {$strip < $chains} {incr strip} {
    set index [lindex $by_pin $strip 0]
    set count [expr {$size + ($strip < $extra)}]
    set group [lsort -real -index 1 [lrange $pool $first [expr {$first + $count - 1}]]]
    incr first $count
    set half [expr {$count / 2}]
    set west [lrange $group 0 $half-1]
    set east [lrange $group $half end]
    set end [lindex $ends $strip]
    set in_x [lindex $in_place($index) 0]
    set end_x [lindex $end 1]
    set straight [expr {abs([mean_x $west] - $in_x) + abs([mean_x $east] - $end_x)}]
    set crossed [expr {abs([mean_x $east] - $in_x) + abs([mean_x $west] - $end_x)}]
    if {$straight <= $crossed} {
        set order [concat [serpentine $west 1] [serpentine $east 0]]
    } else {
        set order [concat [serpentine $east 1] [serpentine $west 0]]
    }
    set chain($index) [lmap flop [shorten [concat $order [list $end]]] {lindex $flop 0}]
}

proc locate {} {
    global chain chains
    set where [dict create]
    for {set index 0} {$index < $chains} {incr index} {
        set position 0
        foreach inst $chain($index) {
            dict set where $inst [list $index $position]
            incr position
        }
    }
    return $where
}

# synchronizers
# a second stage follows its own first stage on the chain, so that the first stage drives no
# other flip-flop; the second stages are taken out and put back behind their first stages,
# and the chains are then evened out again with ordinary flip-flops
set is_stage [dict create]
foreach flop $flops {
    set inst [lindex $flop 0]
    if {[string match $first_stage [$inst getName]] || [string match $second_stage [$inst getName]]} {
        dict set is_stage $inst 1
    }
}
for {set index 0} {$index < $chains} {incr index} {
    set kept {}
    foreach inst $chain($index) {
        if {![string match $second_stage [$inst getName]]} {
            lappend kept $inst
        }
    }
    set chain($index) $kept
}
for {set index 0} {$index < $chains} {incr index} {
    set placed {}
    foreach inst $chain($index) {
        lappend placed $inst
        if {[string match $first_stage [$inst getName]]} {
            lappend placed [$block findInst [string map {first_stage second_stage} [$inst getName]]]
        }
    }
    set chain($index) $placed
}

proc chain_lengths {} {
    global chain chains
    set lengths {}
    for {set index 0} {$index < $chains} {incr index} {
        lappend lengths [list $index [llength $chain($index)]]
    }
    lsort -integer -index 1 $lengths
}
while {1} {
    set lengths [chain_lengths]
    lassign [lindex $lengths 0] short short_length
    lassign [lindex $lengths end] long long_length
    if {$long_length - $short_length <= 1} break
    # the first ordinary flip-flop of the longest chain moves to the start of the shortest
    for {set position 0} {[dict exists $is_stage [lindex $chain($long) $position]]} {incr position} {}
    set chain($short) [linsert $chain($short) 0 [lindex $chain($long) $position]]
    set chain($long) [lreplace $chain($long) $position $position]
}

set where [locate]
foreach flop $flops {
    set inst [lindex $flop 0]
    if {![string match $first_stage [$inst getName]]} continue
    lassign [dict get $where $inst] index position
    set next [lindex $chain($index) $position+1]
    if {![string match $second_stage [$next getName]] || [llength $chain($index)] - 1 <= $position + 1} {
        error "the first stage [$inst getName] is not followed by its second stage inside a chain"
    }
}

# remove a net that drives nothing, with the cells that only drove it
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL"} continue
            if {[$iterm isOutputSignal]} {
                set used 1
            } elseif {[$iterm isInputSignal]} {
                lappend inputs [$iterm getNet]
            }
        }
        if {$used} continue
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_unloaded $input
        }
    }
}

# stitching
set holding_nets {}
# the tie-off that holds scan_out low in the netlist goes once the port has its chain
for {set index 0} {$index < $chains} {incr index} {
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $chain($index) {
        set scan_data [$inst findITerm SCD]
        lappend holding_nets [[$scan_data getNet] getName]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$inst findITerm Q] getNet]
    }
    set port [$block findBTerm "scan_out\[$index\]"]
    set tied [$port getNet]
    $port disconnect
    remove_unloaded $tied
    $port connect $previous

    insert_buffer -buffer_cell sg13g2_buf_1 -net "scan_in\[$index\]" -location $in_place($index) \
        -buffer_name scan_in_input -net_name scan_in_buffered
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_ports "scan_out\[$index\]"] -location $out_place($index) \
        -buffer_name scan_out_output -net_name scan_out_buffered
}

# placement repair may have buffered a flop's hold loop, and those cells now drive nothing
# once every flop output has its chain load, so only such cells can go
foreach name $holding_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        remove_unloaded $net
    }
}

# long chain links and port wires
estimate_parasitics -placement
repair_design
detailed_placement
global_connect

set timing_dir $build_dir/stitch
source flow/timing_report.tcl
source flow/checks.tcl

# chain report
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
set listing [open $build_dir/stitch/chains.txt w]
puts $listing "chain\tposition\tflip_flop\tx_um\ty_um"
set summary [open $build_dir/stitch/stitch.txt w]
set lengths {}
for {set index 0} {$index < $chains} {incr index} {
    set previous $in_place($index)
    set wire 0.0
    set position 0
    foreach inst $chain($index) {
        set here [center [$inst getBBox]]
        set wire [expr {$wire + [distance $previous $here]}]
        set previous $here
        puts $listing [format "%d\t%d\t%s\t%.2f\t%.2f" $index $position [string map {\\ {}} [$inst getName]] {*}$here]
        incr position
    }
    set wire [expr {$wire + [distance $previous $out_place($index)]}]
    lappend lengths [llength $chain($index)]
    set line [format "chain %2d length %d wire_um %.0f first %s last %s" $index [llength $chain($index)] $wire \
        [string map {\\ {}} [[lindex $chain($index) 0] getName]] [string map {\\ {}} [[lindex $chain($index) end] getName]]]
    puts $summary $line
    puts "stitch: $line"
}
close $listing
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts $summary "flip_flops [tcl::mathop::+ {*}$lengths] shortest $shortest longest $longest"
if {$longest - $shortest > 1 || [tcl::mathop::+ {*}$lengths] != [llength $flops]} {
    error "chains of $shortest to $longest flip-flops hold [tcl::mathop::+ {*}$lengths] of [llength $flops]"
}

# scan_en tree
# repairs build it of buffers and inverter pairs, within the library's fanout limit of 8
set nets [list [list [[$block findBTerm scan_en] getNet] 0]]
set buffers 0
set sinks [dict create]
set inverted 0
set widest 0
while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net inversions
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            incr buffers
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend nets [list [$output getNet] [expr {$inversions + [string match sg13g2_inv_* $master]}]]
                }
            }
        } else {
            dict incr sinks [[$iterm getMTerm] getName]
            incr inverted [expr {$inversions % 2}]
        }
    }
    set widest [expr {max($widest, $loads)}]
}
puts $summary "scan_en buffers $buffers widest_fanout $widest inverted_sinks $inverted sinks [dict get $sinks]"
close $summary
puts "stitch: scan_en reaches [dict get $sinks] through $buffers buffers, fanout at most $widest, $inverted sinks inverted"
if {$widest > 8 || $inverted || [dict size $sinks] != 1 || [dict get $sinks SCE] != [llength $flops] + $clock_gates} {
    error "scan_en must reach only the scan enables of flip-flops and clock gates, uninverted and with a fanout of 8 or less"
}

write_db $build_dir/stitch/4_stitch.odb
write_def $build_dir/stitch/4_stitch.def
write_verilog $build_dir/stitch/4_stitch.v
