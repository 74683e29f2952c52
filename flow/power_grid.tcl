source flow/settings.tcl
source flow/procs.tcl

read_db $build_dir/scan/2_scan.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# the kit's stock grid without its TopMetal2 stripes and ring, which belong to the chip,
# and with the TopMetal1 stripes taken to the die edge where the chip's straps land
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $stock_stripe_width -pitch $stock_stripe_pitch \
    -offset $stock_stripe_offset -starts_with GROUND -extend_to_boundary

# feed columns
# the chip feeds each rail on the north and the south edge at one sixth, one half and five
# sixths of the width, so a wide stripe of each rail runs there from edge to edge
# each pair sits in the gap between two stock stripes nearest its place, because a stripe
# that touches a stock stripe is dropped from the grid
set feeds [open $build_dir/grid/feed_points.txt w]
set half_gap [expr {$stock_stripe_pitch / 4}]
set feed_step [expr {($feed_stripe_width + $feed_stripe_spacing) / 2}]
foreach share {1 3 5} {
    set target [expr {$share * $die_width / 6}]
    set gap [expr {round(($target - $core_left - $stock_stripe_offset - $half_gap) / (2 * $half_gap))}]
    set centre [expr {$stock_stripe_offset + $half_gap + 2 * $gap * $half_gap}]
    foreach {net offset} [list VSS [expr {$centre - $feed_step}] VDD [expr {$centre + $feed_step}]] {
        add_pdn_stripe -grid core -layer TopMetal1 -nets $net -width $feed_stripe_width \
            -offset $offset -pitch $die_width -number_of_straps 1 -extend_to_boundary
        set x [expr {$core_left + $offset}]
        puts $feeds [format "%s TopMetal1 %.3f %.3f" $net $x 1.0]
        puts $feeds [format "%s TopMetal1 %.3f %.3f" $net $x [expr {[microns [$die yMax]] - 1.0}]]
    }
}
close $feeds
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# macro grid
# Metal5 straps cross the macros' VDD!, VDDARRAY! and VSS! pins, which run upright on Metal4
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db $build_dir/grid/3_grid.odb
write_def $build_dir/grid/3_grid.def
