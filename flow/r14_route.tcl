source flow/settings.tcl
source flow/procs.tcl
source flow/r14_settings.tcl

# a scratch session from the patched DEF, whose wiring is later spliced into that DEF
# every net but the touched ones becomes special with its wires as special wires, so that the
# router takes them as fixed; it would otherwise move neighbouring wires and the clock trunks
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
set patch_dir $r14_dir/patch
set route_dir $r14_dir/route
file mkdir $route_dir
read_def $patch_dir/$design.def
set block [ord::get_db_block]

set channel [open $patch_dir/touched_nets.txt]
set touched [dict create]
foreach name [split [string trim [read $channel]] \n] {
    dict set touched $name 1
}
close $channel

# boxes of the moved pins, in 10 um buckets
# the spares' pins were never reached, and a neighbour's wire over one shuts it in; such a
# neighbour is routed again with the touched nets where its wires stay on the revision's layers
dict for {name _} $touched {
    if {[$block findNet $name] eq "NULL"} {
        error "r14_route: touched net $name is not in the patched layout"
    }
}
set access_margin [expr {round($r14_access_margin * 1000)}]
set bucket_size 10000
set pin_boxes [dict create]
set channel [open $patch_dir/edits.tsv]
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "connect"} continue
    set inst_name [lindex $fields 1]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
        error "r14_route: moved pin $inst_name/[lindex $fields 2] is not in the patched layout"
    }
    set box [[$inst findITerm [lindex $fields 2]] getBBox]
    set grown [list [expr {[$box xMin] - $access_margin}] [expr {[$box yMin] - $access_margin}] \
        [expr {[$box xMax] + $access_margin}] [expr {[$box yMax] + $access_margin}]]
    for {set x [expr {[lindex $grown 0] / $bucket_size}]} {$x <= [lindex $grown 2] / $bucket_size} {incr x} {
        for {set y [expr {[lindex $grown 1] / $bucket_size}]} {$y <= [lindex $grown 3] / $bucket_size} {incr y} {
            dict lappend pin_boxes "$x $y" $grown
        }
    }
}
close $channel

proc near_pin {pin_boxes bucket_size x_min y_min x_max y_max} {
    for {set x [expr {$x_min / $bucket_size}]} {$x <= $x_max / $bucket_size} {incr x} {
        for {set y [expr {$y_min / $bucket_size}]} {$y <= $y_max / $bucket_size} {incr y} {
            if {![dict exists $pin_boxes "$x $y"]} continue
            foreach box [dict get $pin_boxes "$x $y"] {
                lassign $box left bottom right top
                if {$x_min < $right && $x_max > $left && $y_min < $top && $y_max > $bottom} {
                    return 1
                }
            }
        }
    }
    return 0
}

# held nets
set held 0
set held_shapes 0
set released {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]] || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set items {}
        set layers {}
        set near 0
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                lappend items [list via $via [$shape getViaXY]]
                lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
            } else {
                lappend items [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                lappend layers [[$shape getTechLayer] getName]
            }
            if {!$near && [near_pin $pin_boxes $bucket_size [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                set near 1
            }
        }
        set reroutable 1
        foreach layer [lsort -unique $layers] {
            if {$layer ni $r14_route_layers} {
                set reroutable 0
            }
        }
        if {$near && $reroutable} {
            odb::dbWire_destroy $wire
            dict set touched [$net getName] 1
            lappend released [$net getName]
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        foreach item $items {
            if {[lindex $item 0] eq "via"} {
                odb::dbSBox_create $swire [lindex $item 1] {*}[lindex $item 2] NONE
            } else {
                odb::dbSBox_create $swire {*}[lrange $item 1 end] NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
set channel [open $route_dir/routed_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
set channel [open $route_dir/released_nets.txt w]
puts $channel [join [lsort $released] \n]
close $channel

# fill on the routing layers is taken out here; the finish removes only what the new wires need
set fill_removed 0
foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] in $r14_route_layers} {
        odb::dbFill_destroy $fill
        incr fill_removed
    }
}

# routes of the touched nets, on the revision's layers only
set_routing_layers -signal $r14_signal_layers
set_global_routing_layer_adjustment Metal2 $metal2_adjustment
set_global_routing_layer_adjustment Metal3 $metal3_adjustment
global_route -verbose
detailed_route -bottom_routing_layer [lindex [split $r14_signal_layers -] 0] -top_routing_layer $r14_top_layer \
    -output_drc $route_dir/drc.rpt -verbose 1
set violations [regexp -all -line {^\s*violation type} [exec cat $route_dir/drc.rpt]]

# the held nets' wires are dropped before the scratch layout is written, since some are odd in
# both directions, which special wiring cannot hold; only the routed nets' wiring is read from it
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]] || [$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
write_def $route_dir/scratch.def

set summary [open $route_dir/route.txt w]
puts $summary "nets_held $held"
puts $summary "held_shapes $held_shapes"
puts $summary "fill_removed_scratch $fill_removed"
puts $summary "nets_released [llength $released]"
puts $summary "nets_routed [dict size $touched]"
puts $summary "router_violations $violations"
close $summary
puts [exec cat $route_dir/route.txt]
if {$violations} {
    error "r14_route: the router left $violations violations"
}
