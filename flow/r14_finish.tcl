source flow/settings.tcl
source flow/procs.tcl
source flow/eco2_settings.tcl
source flow/r14_settings.tcl

# the layout of release 1.3 with the routed nets' new wiring spliced in
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
set route_dir $r14_dir/route
set finish_dir $r14_dir/finish
file mkdir $finish_dir
read_def $route_dir/$design.def
source flow/libraries.tcl
set ::clock_tree_built 1
read_mode_constraints
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# metal fill in 10 um buckets, by layer
set bucket_size 10000
set fills [dict create]
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    if {$layer ni $r14_route_layers} continue
    set box [$fill getRect]
    for {set x [expr {[$box xMin] / $bucket_size}]} {$x <= [$box xMax] / $bucket_size} {incr x} {
        for {set y [expr {[$box yMin] / $bucket_size}]} {$y <= [$box yMax] / $bucket_size} {incr y} {
            dict lappend fills "$layer $x $y" $fill
        }
    }
}

# fill out of the new wires' way: every fill shape closer to a routed wire than the fill's own
# space is removed, on the wire's layer, and the space left stays open
# a Via1 enclosure on Metal1 lands on a cell pin or on a Metal1 wire of its own net, which the
# fill already keeps its space from, so it clears nothing there; the mask report shows whether
# the drawn Metal1 changed
set channel [open $eco2_fill_spaces]
set fill_spaces [dict create {*}[read $channel]]
close $channel
set channel [open $route_dir/routed_nets.txt]
set routed [split [string trim [read $channel]] \n]
close $channel
set removed [dict create]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
proc clear_fill {layer x_min y_min x_max y_max} {
    global fills fill_spaces removed bucket_size r14_fill_margin
    if {![dict exists $fill_spaces $layer]} return
    set grow [expr {round(([dict get $fill_spaces $layer] + $r14_fill_margin) * 1000)}]
    set x_min [expr {$x_min - $grow}]
    set y_min [expr {$y_min - $grow}]
    set x_max [expr {$x_max + $grow}]
    set y_max [expr {$y_max + $grow}]
    for {set x [expr {$x_min / $bucket_size}]} {$x <= $x_max / $bucket_size} {incr x} {
        for {set y [expr {$y_min / $bucket_size}]} {$y <= $y_max / $bucket_size} {incr y} {
            if {![dict exists $fills "$layer $x $y"]} continue
            foreach fill [dict get $fills "$layer $x $y"] {
                if {[dict exists $removed $fill]} continue
                set box [$fill getRect]
                if {[$box xMin] < $x_max && [$box xMax] > $x_min && [$box yMin] < $y_max && [$box yMax] > $y_min} {
                    dict set removed $fill $layer
                }
            }
        }
    }
}
foreach name $routed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "r14_finish: routed net $name is not in the layout"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            lassign [$shape getViaXY] via_x via_y
            set landing [[$via getBottomLayer] getName]
            foreach box [$via getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ni $r14_route_layers} {
                    error "r14_finish: net $name has a via on $layer"
                }
                if {$layer eq $landing && $landing eq [lindex $r14_route_layers 0]} continue
                clear_fill $layer [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin]}] \
                    [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}]
            }
        } else {
            set layer [[$shape getTechLayer] getName]
            if {$layer ni $r14_route_layers} {
                error "r14_finish: net $name has a wire on $layer"
            }
            clear_fill $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
    }
}
set fill_removed [dict create]
dict for {fill layer} $removed {
    dict incr fill_removed $layer
    odb::dbFill_destroy $fill
}

# final checks
detailed_route -check_only -output_drc $finish_dir/drc.rpt
set violations [regexp -all -line {^\s*violation type} [exec cat $finish_dir/drc.rpt]]
set wiring_faults [check_wiring]
set antenna_faults [check_antennas -report_file $finish_dir/antenna.rpt]

# timing on the flow's extraction of the whole block
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $finish_dir/$design.spef
read_spef $finish_dir/$design.spef
set timing_dir $finish_dir
source flow/timing_report.tcl
source flow/checks.tcl

write_db $finish_dir/7_final.odb
write_def $finish_dir/$design.def
write_verilog -remove_cells $eco_filler_cells $finish_dir/$design.v

set summary [open $finish_dir/finish.txt w]
puts $summary "router_violations $violations"
puts $summary "wiring_faults $wiring_faults"
puts $summary "antenna_faults $antenna_faults"
puts $summary "instances [llength [$block getInsts]]"
puts $summary "nets_routed [llength $routed]"
foreach layer $r14_route_layers {
    if {[dict exists $fill_removed $layer]} {
        puts $summary "fill_removed_$layer [dict get $fill_removed $layer]"
    }
}
close $summary
puts [exec cat $finish_dir/finish.txt]
if {$violations || $wiring_faults || $antenna_faults} {
    error "r14_finish: the revised block is not clean"
}
