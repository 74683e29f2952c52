source flow/settings.tcl
source flow/procs.tcl

read_db $build_dir/scan/2_scan.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]

# the first grid is kept buildable, because its IR map is the reference of the grid work
set variant [expr {[info exists ::env(GRID_VARIANT)] ? $::env(GRID_VARIANT) : "final"}]
dict for {name value} [dict get $grid_variants $variant] {
    set $name $value
}
puts "grid: $variant variant"

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins

# centre between the macro columns
set centre_start 0.0
set centre_end $die_width
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[microns [$box xMax]] < $die_width / 2} {
        set centre_start [expr {max($centre_start, [microns [$box xMax]])}]
    } else {
        set centre_end [expr {min($centre_end, [microns [$box xMin]])}]
    }
}

# regular TopMetal1 stripes
# each one is laid alone, so that the centre can have its own pitch and no stripe runs under
# a feed trunk
set stock_positions {}
for {set x [expr {$core_left + $stock_stripe_offset}]} {$x < $core_right} {set x [expr {$x + $stock_stripe_pitch}]} {
    set index [expr {round(($x - $core_left - $stock_stripe_offset) / $stock_stripe_pitch)}]
    if {$x > $centre_start && $x < $centre_end && $index % $centre_stripe_step} continue
    lappend stock_positions VSS $x VDD [expr {$x + $stock_stripe_pitch / 2}]
}

# feed trunks
# the chip feeds each rail on the north and the south edge at one sixth, one half and five
# sixths of the width, so a trunk of each rail runs there from edge to edge, VSS west of VDD
# the first grid set each pair into the nearest gap between two regular stripes
set trunks {}
set half_gap [expr {$stock_stripe_pitch / 4}]
foreach share {1 3 5} {
    set target [expr {$share * $die_width / 6}]
    if {$feed_in_gap} {
        set gap [expr {round(($target - $core_left - $stock_stripe_offset - $half_gap) / (2 * $half_gap))}]
        set target [expr {$core_left + $stock_stripe_offset + $half_gap + 2 * $gap * $half_gap}]
    }
    set trunk_width [dict get $feed_trunk_width $share]
    set step [expr {($trunk_width + $feed_stripe_spacing) / 2}]
    lappend trunks VSS [expr {$target - $step}] $trunk_width VDD [expr {$target + $step}] $trunk_width
}

set feeds [open $build_dir/grid/feed_points.txt w]
foreach {net x width} $trunks {
    add_pdn_stripe -grid core -layer TopMetal1 -nets $net -width $width -offset [expr {$x - $core_left}] \
        -pitch $die_width -number_of_straps 1 -extend_to_boundary
    puts $feeds [format "%s TopMetal1 %.3f %.3f" $net $x 1.0]
    puts $feeds [format "%s TopMetal1 %.3f %.3f" $net $x [expr {$die_height - 1.0}]]
}
close $feeds

# strip stripes
# a strip narrower than the stripe pitch can miss the stripes of one net, and its rails end at the
# macro halos, so each strip gets a stripe of each net at its middle in place of the regular ones
set strip_spans {}
set strip_positions {}
if {$strip_stripes} {
    foreach {left right} [list $core_left [expr {$core_left + $strip_width}] [expr {$core_right - $strip_width}] $core_right] {
        set middle [expr {($left + $right) / 2}]
        set step [expr {($stock_stripe_width + $feed_stripe_spacing) / 2}]
        foreach net {VSS VDD} x [list [expr {$middle - $step}] [expr {$middle + $step}]] {
            add_pdn_stripe -grid core -layer TopMetal1 -nets $net -width $stock_stripe_width \
                -offset [expr {$x - $core_left}] -pitch $die_width -number_of_straps 1 -extend_to_boundary
            lappend strip_positions $x
        }
        lappend strip_spans [list $left $right]
    }
    puts "grid: a stripe of each net in each strip"
}

set regular 0
foreach {net x} $stock_positions {
    if {$x + $stock_stripe_width / 2 > $core_right} continue
    # a regular stripe over a macro column stays, since it feeds the column's Metal5 straps
    set in_strip 0
    foreach span $strip_spans {
        if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
            set in_strip 1
        }
    }
    foreach strip_x $strip_positions {
        if {abs($x - $strip_x) < $stock_stripe_width + $feed_stripe_spacing} {
            set in_strip 1
        }
    }
    if {$in_strip} continue
    set clear 1
    foreach {trunk_net trunk_x width} $trunks {
        if {abs($x - $trunk_x) < ($width + $stock_stripe_width) / 2 + $feed_stripe_spacing} {
            set clear 0
        }
    }
    if {!$clear} continue
    add_pdn_stripe -grid core -layer TopMetal1 -nets $net -width $stock_stripe_width \
        -offset [expr {$x - $core_left}] -pitch $die_width -number_of_straps 1 -extend_to_boundary
    incr regular
}
puts [format "grid: %d regular TopMetal1 stripes, centre %.2f to %.2f um" $regular $centre_start $centre_end]

# straps at the centre's edges
# the centre's rails end at the macro columns, up to a stripe pitch beyond their last via stack,
# so an upright strap of each net just inside each edge ties them to the rails that run on
# through the channels and gaps, which the stripes over the columns feed
if {[llength $centre_edge_straps]} {
    dict with centre_edge_straps {
        foreach {edge inward} [list $centre_start 1 $centre_end -1] {
            foreach net {VDD VSS} step {0 1} {
                set x [expr {$edge + $inward * ($macro_halo + $inset + $step * ($width + $spacing) + $width / 2)}]
                add_pdn_stripe -grid core -layer $layer -nets $net -width $width -offset [expr {$x - $core_left}] \
                    -pitch $die_width -number_of_straps 1
            }
        }
        add_pdn_connect -grid core -layers [list Metal1 $layer]
    }
    puts "grid: $layer straps at the centre's edges"
}
# under a wide trunk a via stack as wide as the trunk would block Metal2 to Metal4 at every row,
# so the stacks from the rails keep the width of a regular stripe's
if {$rail_stack_columns} {
    add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_stack_columns
} else {
    add_pdn_connect -grid core -layers {Metal1 TopMetal1}
}

# macro grid
# Metal5 straps cross the macros' VDD!, VDDARRAY! and VSS! pins, which run upright on Metal4
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db $build_dir/grid/3_grid.odb
write_def $build_dir/grid/3_grid.def
