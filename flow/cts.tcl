source flow/settings.tcl
source flow/procs.tcl

read_db $build_dir/stitch/4_stitch.odb
source flow/libraries.tcl
read_checked_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]
set die [$block getDieArea]
set die_middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set die_middle_y [expr {([$die yMin] + [$die yMax]) / 2}]

# macro columns and the channel of each pair
set pairs [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {^(.*)\.(u_sram_[a-z]+)\.u_macro$} [$inst getName] -> slice macro]} {
        error "macro [$inst getName] is in no slice"
    }
    dict set pairs $slice $macro $inst
}
set columns [dict create west {} east {}]
set channels [dict create]
foreach slice [dict keys $pairs] {
    set upper [[dict get $pairs $slice $upper_macro] getBBox]
    set lower [[dict get $pairs $slice $lower_macro] getBBox]
    set side [expr {[$upper xMin] < $die_middle_x ? "west" : "east"}]
    dict lappend columns $side [$upper xMin] [$upper xMax]
    regexp {g_domain\\?\[([0-9]+)} $slice -> domain
    dict set channels channel$domain [list $side [expr {([$lower yMax] + [$upper yMin]) / 2}]]
}
set west_edge [tcl::mathfunc::min {*}[dict get $columns west]]
set west_inner [tcl::mathfunc::max {*}[dict get $columns west]]
set east_inner [tcl::mathfunc::min {*}[dict get $columns east]]
set east_edge [tcl::mathfunc::max {*}[dict get $columns east]]

# the rows of the centre are cut into bands at the heights of the west channels
set bands {}
dict for {name channel} $channels {
    lassign $channel side y
    if {$side eq "west"} {
        lappend bands [list $y $name]
    }
}
set bands [lsort -integer -decreasing -index 0 $bands]

proc nearest_channel {side y} {
    global channels
    set best ""
    set best_distance 0
    dict for {name channel} $channels {
        lassign $channel channel_side channel_y
        if {$channel_side ne $side} continue
        set distance [expr {abs($channel_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    return $best
}

proc tap_region {x y} {
    global west_edge west_inner east_inner east_edge die_middle_x
    if {$x < $west_edge} {
        return west_strip
    }
    if {$x > $east_edge} {
        return east_strip
    }
    if {$x <= $west_inner} {
        return [nearest_channel west $y]
    }
    if {$x >= $east_inner} {
        return [nearest_channel east $y]
    }
    set band [string range [nearest_channel west $y] 7 end]
    return centre${band}_[expr {$x < $die_middle_x ? "west" : "east"}]
}

# sinks of clk by region
set clock_net [$block findNet clk]
set clocked_spares {}
if {$spare_flop_clock eq "tree"} {
    foreach inst [$block getInsts] {
        if {![regexp {^spare_c\d+_flop$} [$inst getName]]} continue
        # the spares are kept from the repairs, so their protection is lifted until the tree stands
        set pin [$inst findITerm CLK]
        set tie_net [$pin getNet]
        $inst setDoNotTouch 0
        $tie_net setDoNotTouch 0
        $pin disconnect
        $pin connect $clock_net
        $tie_net setDoNotTouch 1
        lappend clocked_spares $inst
    }
    if {![llength $clocked_spares]} {
        error "cts: no spare flip-flop to clock"
    }
    puts "cts: [llength $clocked_spares] spare flip-flops join the tree"
}
set regions [dict create]
set capture_sinks [dict create]
foreach iterm [$clock_net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set region [tap_region $x $y]
    # a read capture register at the outer end of its macros stands in the strip's region, whose
    # clock shares only the trunk with the macros'; a clock gate of capture registers can stand in
    # the centre's, so both hang on their channel's tap
    if {$capture_tap eq "channel" &&
        [regexp {^g_domain\\?\[([0-9]+)\\?\]\.u_domain\.u_queue\.(capture\\?\[|g_capture\\?\[[0-9]+\\?\]\.u_capture_gate\.)} \
            [[$iterm getInst] getName] -> domain]} {
        set region channel$domain
        dict incr capture_sinks $domain
    }
    dict lappend regions $region [list $iterm $x $y]
}
if {$capture_tap eq "channel"} {
    for {set domain 0} {$domain < 8} {incr domain} {
        if {![dict exists $capture_sinks $domain]} {
            error "cts: domain $domain has no read capture register or capture gate on clk"
        }
    }
}
dict for {region sinks} $regions {
    puts "cts: $region has [llength $sinks] sinks"
}

# trunk
# sg13g2_buf_16 about every 0.8 mm, routed on Metal5 and TopMetal1: root at the pin, a centre
# buffer at mid height, one level buffer per channel height, and a tap buffer at the middle of
# each region, under which the tree builder grows the leaves
set trunk_master [$db findMaster $trunk_buffer]
set site_width [$trunk_master getWidth]
set row_height [$trunk_master getHeight]
set trunk_cells {}
set trunk_nets {}
proc trunk_buffer {name x y input} {
    global block trunk_master site_width row_height trunk_cells trunk_nets
    set inst [odb::dbInst_create $block $trunk_master $name]
    set x [expr {round(double($x) / $site_width) * $site_width - [$trunk_master getWidth] / 2}]
    set y [expr {round(double($y) / $row_height) * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    [$inst findITerm X] connect $output
    lappend trunk_cells $inst
    lappend trunk_nets $output
    return $output
}

lassign [[$block findBTerm clk] getFirstPinLocation] found pin_x pin_y
set core [$block getCoreArea]
set root [trunk_buffer clk_trunk_root $pin_x [expr {[$core yMin] + 2 * $row_height}] $clock_net]
set centre [trunk_buffer clk_trunk_centre $pin_x $die_middle_y $root]

set tap_nets {}
proc tap_buffer {region input} {
    global regions tap_nets trunk_nets
    set sinks [dict get $regions $region]
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set count [llength $sinks]
    set net [trunk_buffer clk_tap_$region [expr {$sum_x / $count}] [expr {$sum_y / $count}] $input]
    foreach sink $sinks {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
    }
    set trunk_nets [lrange $trunk_nets 0 end-1]
    lappend tap_nets $net
}

# each level feeds the two channels at its height and the two halves of the centre beside them
foreach band $bands {
    lassign $band y west_channel
    set east_channel [nearest_channel east $y]
    set band_name [string range $west_channel 7 end]
    set level [trunk_buffer clk_trunk_level$band_name $pin_x $y $centre]
    foreach region [list $west_channel $east_channel centre${band_name}_west centre${band_name}_east] {
        if {[dict exists $regions $region]} {
            tap_buffer $region $level
        }
    }
}

# the strips take one more buffer at the mouth of the middle gap, which matches the level stage
foreach side {west east} {
    set region ${side}_strip
    if {![dict exists $regions $region]} continue
    set mouth_x [expr {$side eq "west" ? $west_inner + 10 * $site_width : $east_inner - 10 * $site_width}]
    set mouth [trunk_buffer clk_trunk_$side $mouth_x $die_middle_y $centre]
    tap_buffer $region $mouth
}

if {[llength [$clock_net getITerms]] != 1} {
    error "clk still drives [expr {[llength [$clock_net getITerms]] - 1}] sinks beside the trunk"
}

# macro clock branches
# with a lead set, the clock pins of each pair's two macros leave their channel's leaf tree for
# a buffer of their own on the tap net, which is later delayed to arrive that much before the
# channel's registers: the read data leaves the macro late in the cycle, and its capture
# registers see the launch clock through the whole leaf tree with its variation
set macro_branches {}
set branch_taps [dict create]
if {$macro_clock_lead > 0} {
    set branch_master [$db findMaster $macro_clock_buffer]
    dict for {slice macros} $pairs {
        set pins {}
        dict for {name macro} $macros {
            foreach iterm [$macro getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] in [lmap net $tap_nets {$net getName}]} {
                    lappend pins $iterm
                }
            }
        }
        if {![llength $pins]} {
            error "the macros of $slice have no clock pin on a tap net"
        }
        set tap_net [[lindex $pins 0] getNet]
        set tap [[$tap_net getFirstOutput] getInst]
        set sum_x 0
        set sum_y 0
        foreach iterm $pins {
            if {[$iterm getNet] ne $tap_net} {
                error "the macros of $slice hang on two tap nets"
            }
            lassign [$iterm getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        regexp {g_domain\\?\[([0-9]+)} $slice -> domain
        set name clk_macro_branch$domain
        set branch [odb::dbInst_create $block $branch_master $name]
        set x [expr {round(double($sum_x) / [llength $pins] / $site_width) * $site_width}]
        set y [expr {round(double($sum_y) / [llength $pins] / $row_height) * $row_height}]
        $branch setLocation $x $y
        $branch setPlacementStatus PLACED
        # the branch starts at the tap's input, ahead of the delay cells that balance the taps,
        # so that it can arrive before the tap's own leaves
        [$branch findITerm A] connect [[$tap findITerm A] getNet]
        dict set branch_taps $name [$tap getName]
        set branch_net [odb::dbNet_create $block ${name}_net]
        [$branch findITerm X] connect $branch_net
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $branch_net
        }
        lappend macro_branches $name
        puts "cts: $name drives [llength $pins] macro clock pins beside [$tap getName]"
    }
}

# legal rows for the trunk
detailed_placement
set_net_routing -layers $trunk_layers [lmap net [concat [list $clock_net] $trunk_nets] {get_nets [$net getName]}]

# leaves
# tck and the inverted tck behind it get their own small tree
set leaf_nets [lmap net $tap_nets {$net getName}]
set tck_net [$block findNet tck]
lappend leaf_nets tck
foreach iterm [$tck_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [$inst findITerm CLK] ne "NULL"} continue
    foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend leaf_nets [[$output getNet] getName]
        }
    }
}
puts "cts: [llength $leaf_nets] nets get leaf trees"

# the gated trees come first, so that the trees above see their delay and start them early
set gated_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -clk_nets $gated_nets -buf_list $clock_buffers -root_buf $trunk_buffer \
    -sink_clustering_size $clock_fanout -max_skew $clock_tree_skew
clock_tree_synthesis -clk_nets $leaf_nets -buf_list $clock_buffers -root_buf $trunk_buffer \
    -sink_clustering_size $clock_fanout -max_skew $clock_tree_skew

# tap of each register clock pin, found up the tree
set tap_of_net [dict create]
proc tap_of {net} {
    global tap_of_net
    set name [$net getName]
    if {[dict exists $tap_of_net $name]} {
        return [dict get $tap_of_net $name]
    }
    set tap ""
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[string match clk_tap_* [$inst getName]]} {
            set tap [$inst getName]
        } else {
            foreach input {A CLK} {
                set iterm [$inst findITerm $input]
                if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                    set tap [tap_of [$iterm getNet]]
                    break
                }
            }
        }
    }
    dict set tap_of_net $name $tap
    return $tap
}

proc tap_arrivals {} {
    set arrivals [dict create]
    foreach pin [all_registers -clock clk -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[llength $::macro_branches]} {
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver ne "NULL" && [string match clk_macro_branch* [[$driver getInst] getName]]} continue
        }
        set tap [tap_of [$iterm getNet]]
        set arrival [get_property $pin arrival_max_rise]
        if {![dict exists $arrivals $tap]} {
            dict set arrivals $tap [list $arrival $arrival]
        }
        lassign [dict get $arrivals $tap] early late
        dict set arrivals $tap [list [expr {min($early, $arrival)}] [expr {max($late, $arrival)}]]
    }
    return $arrivals
}

# taps that arrive early get delay cells ahead of their buffer, until their middles meet
proc delay_tap {tap master} {
    global block delay_cells
    set buffer [$block findInst $tap]
    set input [[$buffer findITerm A] getNet]
    set name ${tap}_delay[llength [lsearch -all $delay_cells ${tap}_delay*]]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    lassign [$buffer getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    [$cell findITerm X] connect $output
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $output
    lappend delay_cells $name
}

# the middle of the latest tap is the aim, and a cell goes in only where it will not overshoot it,
# at about 0.7 ns for dlygate4sd3_1, 0.3 ns for dlygate4sd1_1 and 0.1 ns for buf_2 at the slow corner
set delay_cells {}
set aim ""
for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics -placement
    set arrivals [tap_arrivals]
    if {$aim eq ""} {
        set aim 0
        dict for {tap window} $arrivals {
            lassign $window early late
            set aim [expr {max($aim, ($early + $late) / 2)}]
        }
    }
    set changed 0
    dict for {tap window} $arrivals {
        lassign $window early late
        puts [format "cts: round %d %-28s %.3f .. %.3f" $round $tap $early $late]
        set short [expr {$aim - ($early + $late) / 2}]
        foreach {least master} {0.75 sg13g2_dlygate4sd3_1 0.33 sg13g2_dlygate4sd1_1 0.12 sg13g2_buf_2} {
            if {$short > $least} {
                delay_tap $tap $master
                incr changed
                break
            }
        }
    }
    if {!$changed} break
}

# each macro branch is delayed until it arrives the lead before the middle of its channel's
# registers, with the same cells and steps as the taps
proc delay_branch {branch master} {
    global block delay_cells
    set buffer [$block findInst $branch]
    set input [[$buffer findITerm A] getNet]
    set name ${branch}_delay[llength [lsearch -all $delay_cells ${branch}_delay*]]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    lassign [$buffer getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    [$cell findITerm X] connect $output
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $output
    lappend delay_cells $name
}
# earliest read capture register of each pair, by domain
proc capture_arrivals {} {
    set earliest [dict create]
    foreach pin [all_registers -clock clk -clock_pins] {
        set name [[[sta::sta_to_db_pin $pin] getInst] getName]
        if {![regexp {^g_domain\\?\[([0-9]+)\\?\]\.u_domain\.u_queue\.capture\\?\[} $name -> domain]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![dict exists $earliest $domain] || $arrival < [dict get $earliest $domain]} {
            dict set earliest $domain $arrival
        }
    }
    return $earliest
}

for {set round 0} {$round < 12 && [llength $macro_branches]} {incr round} {
    estimate_parasitics -placement
    set arrivals [tap_arrivals]
    if {$macro_clock_reference eq "capture"} {
        set captures [capture_arrivals]
    }
    set changed 0
    foreach branch $macro_branches {
        set buffer [$block findInst $branch]
        lassign [dict get $arrivals [dict get $branch_taps $branch]] early late
        set aim [expr {($early + $late) / 2 - $macro_clock_lead}]
        if {$macro_clock_reference eq "capture"} {
            regexp {[0-9]+$} $branch domain
            if {![dict exists $captures $domain]} {
                error "cts: domain $domain has no read capture register"
            }
            set aim [expr {[dict get $captures $domain] - $macro_clock_lead}]
        }
        set pins [get_pins -of_objects [get_nets [[[$buffer findITerm X] getNet] getName]] -filter "direction == input"]
        set arrival [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
        puts [format "cts: round %d %-28s %.3f, aim %.3f" $round $branch $arrival $aim]
        set short [expr {$aim - $arrival}]
        foreach {least master} $macro_branch_steps {
            if {$short > $least} {
                delay_branch $branch $master
                incr changed
                break
            }
        }
    }
    if {!$changed} break
}
detailed_placement

foreach inst $clocked_spares {
    $inst setDoNotTouch 1
}
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
}
set_dont_touch [concat [lmap inst $trunk_cells {get_cells [$inst getName]}] [lmap name [concat $delay_cells $macro_branches] {get_cells $name}]]
set_dont_touch [lmap net $trunk_nets {get_nets [$net getName]}]
global_connect
write_db $build_dir/cts/5_1_tree.odb

# port budgets follow the tree
set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement

# setup and hold at both corners, then legal rows
set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin $setup_margin
set cells_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
set setup_cells [expr {$cells_setup - $cells_before}]
set hold_cells [expr {[llength [$block getInsts]] - $cells_setup}]
puts "cts: setup repair added $setup_cells cells, hold repair $hold_cells"
estimate_parasitics -placement

set timing_dir $build_dir/cts
source flow/timing_report.tcl
source flow/clock_report.tcl
source flow/checks.tcl

set summary [open $build_dir/cts/cts.txt w]
puts $summary "trunk_cells [llength $trunk_cells]"
puts $summary "balance_cells [llength $delay_cells]"
puts $summary "setup_repair_cells $setup_cells"
puts $summary "hold_repair_cells $hold_cells"
puts $summary "instances [llength [$block getInsts]]"
close $summary

write_db $build_dir/cts/5_cts.odb
