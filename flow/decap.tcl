# decap capacitance of each master, measured on the kit's netlist at the power analysis's corner
set channel [open $decap_capacitance_file]
set header {}
set decap_farads [dict create]
foreach line [split [read $channel] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    set fields [split $line \t]
    if {$header eq {}} {
        set header $fields
        continue
    }
    set row [dict create {*}[concat {*}[lmap key $header value $fields {list $key $value}]]]
    if {[dict get $row corner] eq $decap_corner} {
        dict set decap_farads [dict get $row cell] [expr {[dict get $row capacitance_ff] * 1e-15}]
    }
}
close $channel
foreach master_name $decap_cells {
    if {![dict exists $decap_farads $master_name]} {
        error "decap: $decap_capacitance_file gives no capacitance of $master_name at $decap_corner"
    }
}

# virus switched capacitance of each region
set channel [open $decap_regions_file]
set header {}
set region_targets [dict create]
set region_size $decap_region_size
foreach line [split [read $channel] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    set fields [split $line \t]
    if {$header eq {}} {
        set header $fields
        continue
    }
    set row [dict create {*}[concat {*}[lmap key $header value $fields {list $key $value}]]]
    set key [list [expr {round([dict get $row x_um] / $region_size)}] [expr {round([dict get $row y_um] / $region_size)}]]
    dict set region_targets $key [expr {$decap_ratio * [dict get $row switched_pf] * 1e-12}]
}
close $channel
if {![dict size $region_targets]} {
    error "decap: $decap_regions_file lists no region"
}

# free sites
# every row's occupied spans, the macros grown by their halo included, and the gaps between them
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_by_y [dict create]
foreach row $rows {
    dict lappend row_by_y [lindex [$row getOrigin] 1] $row
}
set first_row_y [tcl::mathfunc::min {*}[dict keys $row_by_y]]
set taken [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    set low [expr {max(0, ([$box yMin] - $grow - $first_row_y) / $row_height)}]
    set high [expr {([$box yMax] + $grow - $first_row_y - 1) / $row_height}]
    for {set index $low} {$index <= $high} {incr index} {
        set y [expr {$first_row_y + $index * $row_height}]
        if {[dict exists $row_by_y $y]} {
            dict lappend taken $y [list [expr {[$box xMin] - $grow}] [expr {[$box xMax] + $grow}]]
        }
    }
}

# gaps of each region
# a gap that crosses a region's edge is split there, so that each region fills its own sites
set region_dbu [expr {round($region_size * $dbu)}]
set gaps [dict create]
set free_sites [dict create]
foreach y [lsort -integer [dict keys $row_by_y]] {
    foreach row [dict get $row_by_y $y] {
        set row_box [$row getBBox]
        set spans {}
        foreach span [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
            lassign $span low high
            if {$high > [$row_box xMin] && $low < [$row_box xMax]} {
                lappend spans [list [expr {max($low, [$row_box xMin])}] [expr {min($high, [$row_box xMax])}]]
            }
        }
        set spans [lsort -integer -index 0 $spans]
        lappend spans [list [$row_box xMax] [$row_box xMax]]
        set cursor [$row_box xMin]
        foreach span $spans {
            lassign $span low high
            set start $cursor
            while {($low - $start) / $site_width > 0} {
                set edge [expr {($start / $region_dbu + 1) * $region_dbu}]
                set sites [expr {min(($low - $start) / $site_width, ($edge - $start + $site_width - 1) / $site_width)}]
                set key [list [expr {$start / $region_dbu}] [expr {($y + $row_height / 2) / $region_dbu}]]
                dict lappend gaps $key [list $sites $start $y [$row getOrient]]
                dict incr free_sites $key $sites
                set start [expr {$start + $sites * $site_width}]
            }
            set cursor [expr {max($cursor, $high)}]
        }
    }
}

# decap in the gaps
# regions in order of the virus's switched capacitance; each region's decap stops at its target
# or at its share of the free sites, and every gap keeps a site free at each end for the pin access
# of its neighbours, so the rest of the free sites stays for the repairs and the antenna diodes
set masters [lmap name $decap_cells {[ord::get_db] findMaster $name}]
set decap_count 0
set decap_placed [dict create]
set order {}
dict for {key target} $region_targets {
    lappend order [list $key $target]
}
foreach item [lsort -real -decreasing -index 1 $order] {
    lassign $item key target
    if {![dict exists $gaps $key] || $target <= 0} continue
    set budget [expr {int($decap_site_share * [dict get $free_sites $key]) * $site_width}]
    set placed 0.0
    foreach gap [lsort -integer -decreasing -index 0 [dict get $gaps $key]] {
        lassign $gap sites start y orient
        set x [expr {$start + $site_width}]
        set end [expr {$start + ($sites - 1) * $site_width}]
        foreach master $masters {
            set width [$master getWidth]
            set farads [dict get $decap_farads [$master getName]]
            while {$x + $width <= $end && $width <= $budget && $placed < $target} {
                set inst [odb::dbInst_create $block $master decap_$decap_count]
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                set placed [expr {$placed + $farads}]
                set budget [expr {$budget - $width}]
                set x [expr {$x + $width}]
                incr decap_count
            }
        }
        if {$placed >= $target || $budget < [[lindex $masters end] getWidth]} break
    }
    dict set decap_placed $key $placed
}
global_connect

set total 0.0
dict for {key farads} $decap_placed {
    set total [expr {$total + $farads}]
}
puts [format "decap: %d cells, %.3f nF in %d regions" $decap_count [expr {$total * 1e9}] [dict size $decap_placed]]
