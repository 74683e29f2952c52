source flow/settings.tcl
source flow/procs.tcl
source flow/eco2_settings.tcl
source flow/eco_procs.tcl

read_db $eco_start_dir/7_final.odb
source flow/libraries.tcl
set ::clock_tree_built 1
read_mode_constraints
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set finish_dir $eco_dir/finish
file mkdir $finish_dir

# wider fillers
remove_plain_fillers
filler_placement $eco_filler_cells
global_connect

# keep-outs
# density_fill keeps its space to non-fill from every wire but reads no blockage, so the
# keep-outs are drawn as a special net that is deleted once the fill is in
set channel [open $eco_dir/fill/fill_spaces.txt]
set fill_spaces [dict create {*}[read $channel]]
close $channel
set keepout_net [odb::dbNet_create $block fill_keepout]
$keepout_net setSpecial
set keepout_wire [odb::dbSWire_create $keepout_net ROUTED]
set keepout_boxes 0

# clock wires
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set layer [$shape getTechLayer]
        set name [$layer getName]
        if {$name ni $fill_layers} continue
        set grow [expr {round(($clock_fill_space - [dict get $fill_spaces $name]) * 1000)}]
        if {$grow <= 0} continue
        odb::dbSBox_create $keepout_wire $layer [expr {[$shape xMin] - $grow}] [expr {[$shape yMin] - $grow}] \
            [expr {[$shape xMax] + $grow}] [expr {[$shape yMax] + $grow}] STRIPE
        incr keepout_boxes
    }
}
set clock_keepouts $keepout_boxes

# clock trunks, on the layers next to theirs
# fill over or under a trunk couples to it across the whole width of its wire, so with the
# footprint keep-out set, each trunk shape is repeated on the layers above and below its own
set trunk_keepouts 0
if {$trunk_fill_keepout} {
    lassign [split $trunk_layers -] trunk_bottom trunk_top
    set trunk_names [lmap layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < [[$tech findLayer $trunk_bottom] getRoutingLevel]
            || [$layer getRoutingLevel] > [[$tech findLayer $trunk_top] getRoutingLevel]} continue
        $layer getName
    }]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} continue
            set layer [$shape getTechLayer]
            if {[$layer getName] ni $trunk_names} continue
            foreach neighbour [list [$layer getLowerLayer] [$layer getUpperLayer]] {
                if {$neighbour eq "NULL"} continue
                set neighbour [expr {[$neighbour getType] eq "CUT" ? ([$neighbour getLowerLayer] eq $layer ? [$neighbour getUpperLayer] : [$neighbour getLowerLayer]) : $neighbour}]
                if {$neighbour eq "NULL" || [$neighbour getName] ni $fill_layers} continue
                set grow [expr {round(($clock_fill_space - [dict get $fill_spaces [$neighbour getName]]) * 1000)}]
                odb::dbSBox_create $keepout_wire $neighbour [expr {[$shape xMin] - $grow}] [expr {[$shape yMin] - $grow}] \
                    [expr {[$shape xMax] + $grow}] [expr {[$shape yMax] + $grow}] STRIPE
                incr trunk_keepouts
            }
        }
    }
    incr keepout_boxes $trunk_keepouts
}

# nets of the clock trunk, on every layer
# the trunk nets still gained most with the keep-outs above, also from their wires below Metal5,
# so they keep a wider space on their own layers and their footprint on the layers next to them
if {[info exists trunk_net_fill_space]} {
    foreach net [$block getNets] {
        if {![string match $trunk_net_pattern [$net getName]] || [$net getWire] eq "NULL"} continue
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} continue
            set layer [$shape getTechLayer]
            foreach target [list $layer [$layer getLowerLayer] [$layer getUpperLayer]] {
                if {$target eq "NULL"} continue
                if {[$target getType] eq "CUT"} {
                    set target [expr {[$target getLowerLayer] eq $layer ? [$target getUpperLayer] : [$target getLowerLayer]}]
                }
                if {$target eq "NULL" || [$target getName] ni $fill_layers} continue
                set grow [expr {round(($trunk_net_fill_space - [dict get $fill_spaces [$target getName]]) * 1000)}]
                odb::dbSBox_create $keepout_wire $target [expr {[$shape xMin] - $grow}] [expr {[$shape yMin] - $grow}] \
                    [expr {[$shape xMax] + $grow}] [expr {[$shape yMax] + $grow}] STRIPE
                incr trunk_keepouts
                incr keepout_boxes
            }
        }
    }
}

# nets of the slowest setup paths
# grounded fill took up to 0.33 ns from the head-select loops of release 1.5, mostly through fill
# beside and over their wires, so these nets keep fill off as the trunk nets do
set critical_keepouts 0
set critical_net_count 0
if {$critical_fill_slack ne ""} {
    read_start_parasitics
    set critical_nets [dict create]
    foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $critical_fill_slack] {
        foreach point [get_property $end points] {
            set pin [sta::sta_to_db_pin [get_property $point pin]]
            if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
            dict set critical_nets [[$pin getNet] getName] [$pin getNet]
        }
    }
    if {![dict size $critical_nets]} {
        error "eco2_fill: no setup path is under $critical_fill_slack ns, so no net keeps fill off"
    }
    dict for {name net} $critical_nets {
        if {[$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
        incr critical_net_count
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} continue
            set layer [$shape getTechLayer]
            foreach target [list $layer [$layer getLowerLayer] [$layer getUpperLayer]] {
                if {$target eq "NULL"} continue
                if {[$target getType] eq "CUT"} {
                    set target [expr {[$target getLowerLayer] eq $layer ? [$target getUpperLayer] : [$target getLowerLayer]}]
                }
                if {$target eq "NULL" || [$target getName] ni $fill_layers} continue
                set grow [expr {round(($critical_fill_space - [dict get $fill_spaces [$target getName]]) * 1000)}]
                if {$grow < 0} {
                    set grow 0
                }
                odb::dbSBox_create $keepout_wire $target [expr {[$shape xMin] - $grow}] [expr {[$shape yMin] - $grow}] \
                    [expr {[$shape xMax] + $grow}] [expr {[$shape yMax] + $grow}] STRIPE
                incr critical_keepouts
                incr keepout_boxes
            }
        }
    }
    puts "eco2_fill: $critical_net_count nets of setup paths under $critical_fill_slack ns keep fill off"
}

# SRAM pin edges
set depth [expr {round($sram_pin_fill_depth * 1000)}]
set sram_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lappend pins [$iterm getBBox]
    }
    if {$pins eq {}} {
        error "eco2_fill: macro [$inst getName] has no signal pin"
    }
    set box [$inst getBBox]
    set pins_x_min [tcl::mathfunc::min {*}[lmap pin $pins {$pin xMin}]]
    set pins_x_max [tcl::mathfunc::max {*}[lmap pin $pins {$pin xMax}]]
    set pins_y_min [tcl::mathfunc::min {*}[lmap pin $pins {$pin yMin}]]
    set pins_y_max [tcl::mathfunc::max {*}[lmap pin $pins {$pin yMax}]]
    if {$pins_y_min == [$box yMin]} {
        set band [list [expr {$pins_x_min - $depth}] [expr {$pins_y_min - $depth}] [expr {$pins_x_max + $depth}] $pins_y_min]
    } elseif {$pins_y_max == [$box yMax]} {
        set band [list [expr {$pins_x_min - $depth}] $pins_y_max [expr {$pins_x_max + $depth}] [expr {$pins_y_max + $depth}]]
    } else {
        error "eco2_fill: the pins of macro [$inst getName] are on neither its lower nor its upper edge"
    }
    foreach name $sram_pin_fill_layers {
        odb::dbSBox_create $keepout_wire [$tech findLayer $name] {*}$band STRIPE
        incr keepout_boxes
    }
    incr sram_count
}

# fill
density_fill -rules $eco_dir/fill/fill_rules.json
odb::dbNet_destroy $keepout_net
set fill_count [dict create]
set fill_area [dict create]
foreach fill [$block getFills] {
    set name [[$fill getTechLayer] getName]
    set box [$fill getRect]
    dict incr fill_count $name
    dict incr fill_area $name [expr {[$box dx] * [$box dy]}]
}
foreach name [dict keys $fill_count] {
    if {$name ni $fill_layers} {
        error "eco2_fill: fill was drawn on $name, which the block does not fill"
    }
}

# final checks
detailed_route -check_only -output_drc $finish_dir/drc.rpt
set violations [regexp -all -line {^\s*violation type} [exec cat $finish_dir/drc.rpt]]
set wiring_faults [check_wiring]
set antenna_faults [check_antennas -report_file $finish_dir/antenna.rpt]

# timing against the start's sign-off parasitics, which hold no fill
read_start_parasitics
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
puts $summary "keepout_boxes_clock $clock_keepouts"
puts $summary "keepout_boxes_sram [expr {$keepout_boxes - $clock_keepouts - $trunk_keepouts - $critical_keepouts}] ($sram_count macros)"
if {$critical_fill_slack ne ""} {
    puts $summary "keepout_boxes_critical $critical_keepouts ($critical_net_count nets under $critical_fill_slack ns)"
}
if {$trunk_fill_keepout} {
    puts $summary "keepout_boxes_trunk $trunk_keepouts"
}
foreach name $fill_layers {
    if {![dict exists $fill_count $name]} {
        error "eco2_fill: no fill was drawn on $name"
    }
    puts $summary [format "fill_%s %d shapes %.0f um2" $name [dict get $fill_count $name] [expr {[dict get $fill_area $name] / 1.0e6}]]
}
close $summary
puts [exec cat $finish_dir/finish.txt]
if {$violations || $wiring_faults || $antenna_faults} {
    error "eco2_fill: the filled block is not clean"
}
