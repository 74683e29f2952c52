source flow/settings.tcl
source flow/procs.tcl

read_db $build_dir/grid/3_grid.odb
source flow/libraries.tcl
read_checked_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set start_utilization [expr {$used / $core_area}]
puts [format "place: utilization at the start %.4f" $start_utilization]

# ports
buffer_ports -inputs -outputs
# the port buffering leaves out inputs held by case analysis, which switch in scan test
foreach port {test_mode scan_en} {
    insert_buffer -buffer_cell sg13g2_buf_1 -net $port -buffer_name ${port}_input -net_name ${port}_buffered
}

# port regions
# the first registers of every interface are fenced beside their pins, with the port buffers
# and the gates in between, because timing-driven placement otherwise pulls them towards their
# loads, up to a millimetre from the pins
set site [[lindex [$block getRows] 0] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set sram_width [microns [[[ord::get_db] findMaster $sram_master] getWidth]]
set centre_left [expr {$core_left + $strip_width + $sram_width + $macro_halo}]
set centre_right [expr {$core_right - $strip_width - $sram_width - $macro_halo}]

# the instances between a port and its first registers: the port buffer, any gates, the
# registers themselves and the clock gate of a port register bank
proc port_cone {bterm} {
    set inward [expr {[$bterm getIoType] eq "INPUT"}]
    set found {}
    set seen {}
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] == $inward} continue
            set inst [$iterm getInst]
            dict set found [$inst getName] $inst
            if {[[$inst getMaster] isSequential]} continue
            foreach other [$inst getITerms] {
                if {[$other getSigType] in {POWER GROUND} || [$other getNet] eq "NULL"} continue
                if {[$other isOutputSignal] == $inward} {
                    lappend nets [$other getNet]
                }
            }
        }
    }
    return $found
}

# pin span along the edge, and the cells of every port of the group
proc port_group {names along} {
    set block [ord::get_db_block]
    set low Inf
    set high -Inf
    set cells {}
    foreach name $names {
        set bterm [$block findBTerm $name]
        set box [$bterm getBBox]
        set position [microns [expr {$along eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]]
        set low [expr {min($low, $position)}]
        set high [expr {max($high, $position)}]
        set cells [dict merge $cells [port_cone $bterm]]
    }
    return [list $low $high $cells]
}

# an exclusive region on one side of the core, as deep as the cells need at the given fill
proc port_region {name side low high cells} {
    global core_left core_bottom core_right core_top port_region_density site_width row_height
    set block [ord::get_db_block]
    set area 0.0
    dict for {inst_name inst} $cells {
        if {[$inst getGroup] ne "NULL"} {
            error "$inst_name belongs to the ports of [[$inst getGroup] getName] and of $name"
        }
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set depth [expr {$area / $port_region_density / ($high - $low)}]
    # a region on a long edge must still take its widest cell with room to spare in each row
    if {$side in {west east}} {
        set widest 0.0
        dict for {inst_name inst} $cells {
            set widest [expr {max($widest, [microns [[$inst getMaster] getWidth]])}]
        }
        set depth [expr {max($depth, 1.5 * $widest)}]
    }
    set step [expr {$side in {north south} ? $row_height : $site_width}]
    set depth [expr {ceil($depth / $step) * $step}]
    switch $side {
        west  { set box [list $core_left $low [expr {$core_left + $depth}] $high] }
        east  { set box [list [expr {$core_right - $depth}] $low $core_right $high] }
        north { set box [list $low [expr {$core_top - $depth}] $high $core_top] }
        south { set box [list $low $core_bottom $high [expr {$core_bottom + $depth}]] }
    }
    set dbu [$block getDbUnitsPerMicron]
    # buffers that repair and the clock tree add later join no group, so they are kept out of
    # the region and stand beside it
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
    set group [odb::dbGroup_create $region $name]
    dict for {inst_name inst} $cells {
        $group addInst $inst
    }
    puts [format "place: region %s, %d cells of %.0f um2 in %.1f by %.1f um at (%.1f %.1f)" $name [dict size $cells] \
        $area [expr {[lindex $box 2] - [lindex $box 0]}] [expr {[lindex $box 3] - [lindex $box 1]}] [lindex $box 0] [lindex $box 1]]
    return $depth
}

proc ports_matching {pattern} {
    lmap bterm [[ord::get_db_block] getBTerms] {
        if {![regexp $pattern [$bterm getName]]} continue
        $bterm getName
    }
}

# match interface in the west strip, edge lanes in the east strip, status along the south edge
foreach {name side pattern} {match_ports west {^match_} edge_ports east {^edge_} status_ports south {^status_}} {
    lassign [port_group [ports_matching $pattern] [expr {$side in {west east} ? "y" : "x"}]] low high cells
    set low [expr {$low - $port_region_margin}]
    set high [expr {$high + $port_region_margin}]
    if {$side eq "south"} {
        set low [expr {max($low, $centre_left)}]
        set high [expr {min($high, $centre_right)}]
    }
    set depth [port_region $name $side $low $high $cells]
    if {$side in {west east} && $depth > $strip_width - $macro_halo} {
        error "$name needs [format %.1f $depth] um of the $strip_width um strip"
    }
}

# vector streams under their pins, each domain up to halfway to its neighbours' pins
set spans {}
for {set domain 0} {$domain < 8} {incr domain} {
    set names [list "vec_valid\[$domain\]" "vec_ready\[$domain\]"]
    for {set bit [expr {80 * $domain}]} {$bit < 80 * $domain + 80} {incr bit} {
        lappend names "vec_data\[$bit\]"
    }
    lappend spans [list $domain {*}[port_group $names x]]
}
set spans [lsort -real -index 1 $spans]
for {set index 0} {$index < 8} {incr index} {
    lassign [lindex $spans $index] domain low high cells
    set left [expr {$low - $port_region_margin}]
    set right [expr {$high + $port_region_margin}]
    if {$index > 0} {
        set left [expr {max($left, ([lindex $spans $index-1 2] + $low) / 2)}]
    }
    if {$index < 7} {
        set right [expr {min($right, ($high + [lindex $spans $index+1 1]) / 2)}]
    }
    port_region "vector_ports_$domain" north [expr {max($left, $centre_left)}] [expr {min($right, $centre_right)}] $cells
}

# global placement
set read_nets {}
if {$read_nets_kept} {
    foreach macro [$block getInsts] {
        if {[[$macro getMaster] getType] ne "BLOCK"} continue
        foreach iterm [$macro getITerms] {
            if {[string match B_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                lappend read_nets [$iterm getNet]
            }
        }
    }
    foreach net $read_nets {
        $net setDoNotTouch 1
    }
}
set routability_options {}
if {$place_routability_target ne ""} {
    set routability_options [list -routability_target_rc_metric $place_routability_target]
}
global_placement -timing_driven -routability_driven -density $place_density {*}$routability_options

# read capture registers in front of their pins
# the macro's clock to B_DOUT takes most of a short period, and the placer gathers these
# registers towards their loads at the channel's centre end, up to 435 um from the outer pins
if {$capture_placement eq "at_pins"} {
    set dbu [$block getDbUnitsPerMicron]
    set captured 0
    foreach macro [$block getInsts] {
        if {[[$macro getMaster] getType] ne "BLOCK"} continue
        set box [$macro getBBox]
        foreach iterm [$macro getITerms] {
            if {![string match B_DOUT* [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            if {[$pin yMin] == [$box yMin]} {
                set y [expr {[$box yMin] - round(($macro_halo + $capture_row_offset) * $dbu)}]
            } else {
                set y [expr {[$box yMax] + round(($macro_halo + $capture_row_offset) * $dbu)}]
            }
            set sinks 0
            foreach sink [$net getITerms] {
                if {![$sink isInputSignal]} continue
                set register [$sink getInst]
                if {![[$register getMaster] isSequential]} {
                    error "place: [$macro getName]/[[$iterm getMTerm] getName] drives [$register getName], which is no register"
                }
                $register setLocation [expr {$x - [[$register getMaster] getWidth] / 2}] $y
                $register setPlacementStatus PLACED
                incr sinks
            }
            if {$sinks == 0} {
                error "place: [$macro getName]/[[$iterm getMTerm] getName] drives no register"
            }
            incr captured $sinks
        }
    }
    puts "place: $captured read capture registers placed in front of their pins"
}
foreach net $read_nets {
    $net setDoNotTouch 0
}
# revision cells, kept from the repairs
if {$revision_cells} {
    source flow/revision_cells.tcl
}

estimate_parasitics -placement
repair_design

# legal rows, so that the rails reach every cell
detailed_placement

# spare cells
# the clusters are drawn over the registers' legal places, since the port registers move up to
# 40 um from their global places into their regions
if {$spare_cells} {
    source flow/spares.tcl
    detailed_placement
}
global_connect

set timing_dir $build_dir/place
source flow/timing_report.tcl
source flow/checks.tcl

set summary [open $build_dir/place/place.txt w]
puts $summary [format "start_utilization %.4f" $start_utilization]
puts $summary "instances [llength [$block getInsts]]"
close $summary

write_db $build_dir/place/4_place.odb
write_def $build_dir/place/4_place.def
