source flow/settings.tcl
source flow/procs.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
source flow/libraries.tcl
read_verilog $build_dir/synth/$design.v
link_design $design
read_checked_sdc $flow_sdc

set block [ord::get_db_block]

# area at the first placement, scan flip-flops included
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set scan_area 0.0
set db [ord::get_db]
foreach inst [scan_candidates] {
    set master [$inst getMaster]
    set twin [$db findMaster [dict get $scan_twins [$master getName]]]
    set grown [expr {[$twin getWidth] * [$twin getHeight] - [$master getWidth] * [$master getHeight]}]
    set scan_area [expr {$scan_area + [microns [microns $grown]]}]
}
set cell_area [expr {$cell_area + $scan_area}]

# outline
# the die was sized at RTL freeze for the planned utilization and is fixed since, so that a
# late change of the cell area cannot move the outline that chip integration receives
foreach lib [[ord::get_db] getLibs] {
    set core_site [$lib findSite $site]
    if {$core_site ne "NULL"} break
}
set site_width [microns [$core_site getWidth]]
set row_height [microns [$core_site getHeight]]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2 (scan %.0f), macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.4f" \
    $cell_area $scan_area $macro_area $core_width $core_height $die_width $die_height $start_utilization]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/macro_placement.tcl
source flow/pin_placement.tcl

write_db $build_dir/floorplan/1_floorplan.odb
