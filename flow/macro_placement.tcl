set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set sram [[ord::get_db] findMaster $sram_master]
set macro_width [microns [$sram getWidth]]
set macro_height [microns [$sram getHeight]]

# two columns of four pairs, each pair sharing one pin channel
set pair_height [expr {2 * $macro_height + $pin_channel}]
set stack_height [expr {4 * $pair_height + 3 * $pair_gap}]
set stack_margin [expr {($core_top - $core_bottom - $stack_height) / 2}]
if {$stack_margin < $macro_halo} {
    error "the core is [expr {$core_top - $core_bottom}] um high, and the macro columns need $stack_height um"
}
set west_column [expr {$core_left + $strip_width}]
set east_column [expr {$core_right - $strip_width - $macro_width}]
set centre_width [expr {$east_column - $west_column - $macro_width}]
puts [format "macros: strips %.1f um, centre %.1f um, pairs %.1f um high, %.1f um above and below the columns" \
    $strip_width $centre_width $pair_height $stack_margin]

# onto the site and row grid of the core
proc snap {value origin step} {
    expr {$origin + round(($value - $origin) / $step) * $step}
}

# domains 0 to 3 west, 4 to 7 east, each column from north to south
for {set domain 0} {$domain < 8} {incr domain} {
    set column [expr {$domain < 4 ? $west_column : $east_column}]
    set x [snap $column $core_left $site_width]
    set pair_top [expr {$core_top - $stack_margin - ($domain % 4) * ($pair_height + $pair_gap)}]
    set lower_y [snap [expr {$pair_top - $pair_height}] $core_bottom $row_height]
    set upper_y [expr {$lower_y + $macro_height + $pin_channel}]
    set prefix "g_domain\[$domain\].u_domain"

    # upper macro with its pins down, lower one mirrored with its pins up
    place_macro -macro_name $prefix.$upper_macro.u_macro -location [list $x $upper_y] -orientation R0
    place_macro -macro_name $prefix.$lower_macro.u_macro -location [list $x $lower_y] -orientation MX
}

set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
if {[llength $macros] != 16} {
    error "the netlist holds [llength $macros] macros, and the floorplan places 16"
}
foreach inst $macros {
    if {![$inst isPlaced]} {
        error "macro [$inst getName] was not placed"
    }
    $inst setPlacementStatus FIRM
}

# keep-outs
# the gaps between pairs face two macro edges without pins, so they carry wires on Metal2 to
# Metal4 between the centre and the strips and take no cells
for {set domain 0} {$domain < 8} {incr domain} {
    if {$domain % 4 == 3} continue
    set above [[$block findInst "g_domain\[$domain\].u_domain.$lower_macro.u_macro"] getBBox]
    set below [[$block findInst "g_domain\[[expr {$domain + 1}]\].u_domain.$upper_macro.u_macro"] getBBox]
    create_blockage -region [list \
        [expr {[microns [$above xMin]] - $macro_halo}] [expr {[microns [$below yMax]] - $macro_halo}] \
        [expr {[microns [$above xMax]] + $macro_halo}] [expr {[microns [$above yMin]] + $macro_halo}]]
}

# the kit has no well taps or end caps, so the tap step only cuts the rows around the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
