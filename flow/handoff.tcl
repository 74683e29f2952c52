source flow/settings.tcl
source flow/procs.tcl

set handoff_dir $build_dir/handoff
set step $::env(HANDOFF_STEP)
set modes {func shift mbist}
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set block_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set final_def $build_dir/finish/$design.def
set feed_file $build_dir/grid/feed_points.txt
# fillers of every release, the wider ones of ECO 2 included
source flow/eco2_settings.tcl
set physical_cells [lsort -unique [concat $filler_cells $eco_filler_cells $antenna_diode]]

# a view under test can be replaced by another file, which the damaged cases use
proc view_file {variable default} {
    if {[info exists ::env($variable)]} {
        return $::env($variable)
    }
    return $default
}
set work_dir [view_file HANDOFF_WORK $handoff_dir/work]
set lef_file [view_file HANDOFF_LEF $handoff_dir/$design.lef]

# corner libraries
# the SRAM has no view at -40 C, so its -55 C view stands in at the fast corner
set corner_libs [dict create \
    slow_1p08V_125C [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib] \
    typ_1p20V_25C [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib] \
    fast_1p32V_m40C [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]]

# the rules hold one typical model, so the slow and fast files scale every capacitance by
# 1.12 and 0.88 through their unit, as the sign-off extraction does, and keep the resistance
set capacitance_scale [dict create slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88]

proc read_cell_lefs {} {
    global tech_lef cell_lefs
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
}

proc read_handoff_netlist {} {
    global handoff_dir design
    read_cell_lefs
    read_verilog $handoff_dir/$design.v
    link_design $design
}

# rows of views.txt, written only when no fault was found
proc finish_check {rows_file rows faults} {
    if {[llength $faults]} {
        puts "handoff check faults:"
        foreach fault $faults {
            puts "FAULT $fault"
        }
        error "handoff: [llength $faults] faults in the views"
    }
    set channel [open $rows_file w]
    foreach row $rows {
        puts $channel [join $row \t]
    }
    close $channel
}

# pins, outline and cell counts of the routed block, read from its DEF
proc read_routed_def {def_file} {
    set routed [dict create pins {} masters {}]
    set channel [open $def_file]
    set section {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
            dict set routed units $units
        } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
            dict set routed die [list $x0 $y0 $x1 $y1]
        } elseif {[regexp {^(COMPONENTS|PINS) (\d+)} $line -> section count]} {
            dict set routed count $section $count
        } elseif {[regexp {^END (COMPONENTS|PINS)} $line -> ended]} {
            set section {}
            if {$ended eq "PINS"} break
        } elseif {$section eq "COMPONENTS" && [regexp {^\s+- \S+ (\S+)} $line -> master]} {
            dict incr masters $master
        } elseif {$section eq "PINS"} {
            if {[regexp {^\s+- (\S+) \+ NET} $line -> name]} {
                set pin [dict create direction {} use SIGNAL boxes {}]
            }
            regexp {\+ DIRECTION (\w+)} $line -> direction
            regexp {\+ USE (\w+)} $line -> use
            if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer bx0 by0 bx1 by1]} {
                dict lappend pin boxes [list $layer $bx0 $by0 $bx1 $by1]
            }
            if {[regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> px py orientation]} {
                if {$orientation ne "N"} {
                    error "handoff: pin $name of the routed block is placed $orientation, which this check does not read"
                }
                set placed {}
                foreach box [dict get $pin boxes] {
                    lassign $box layer bx0 by0 bx1 by1
                    lappend placed [list $layer [expr {$px + $bx0}] [expr {$py + $by0}] [expr {$px + $bx1}] [expr {$py + $by1}]]
                }
                dict set pin boxes $placed
            }
            if {[string match {*;} [string trim $line]]} {
                dict set pin direction $direction
                dict set pin use $use
                dict set routed pins $name $pin
            }
        }
    }
    close $channel
    dict set routed masters $masters
    set components [tcl::mathop::+ {*}[dict values $masters]]
    if {$components != [dict get $routed count COMPONENTS] || [dict size [dict get $routed pins]] != [dict get $routed count PINS]} {
        error "handoff: read $components components and [dict size [dict get $routed pins]] pins of $def_file, which declares [dict get $routed count COMPONENTS] and [dict get $routed count PINS]"
    }
    return $routed
}

# the edge of the outline that a pin shape touches
proc pin_side {box die} {
    lassign $box layer x0 y0 x1 y1
    lassign $die dx0 dy0 dx1 dy1
    set sides {}
    if {$y1 >= $dy1} {lappend sides north}
    if {$y0 <= $dy0} {lappend sides south}
    if {$x1 >= $dx1} {lappend sides east}
    if {$x0 <= $dx0} {lappend sides west}
    return [join $sides +]
}

proc feed_points {feed_file} {
    set points {}
    set channel [open $feed_file]
    while {[gets $channel line] >= 0} {
        if {![regexp {^(VDD|VSS) (\S+) ([0-9.]+) ([0-9.]+)$} $line -> net layer x y]} {
            error "handoff: unread line in $feed_file: $line"
        }
        dict lappend points $net [list $layer $x $y]
    }
    close $channel
    return $points
}

# views built from the final database
if {$step eq "block"} {
    read_db $build_dir/finish/7_final.odb
    set block [ord::get_db_block]
    set microns [$block getDbUnitsPerMicron]

    # netlist for the chip's LVS
    write_verilog -include_pwr_gnd $handoff_dir/${design}_physical.v

    # supply pins at the feed points
    # the routed pins cover every TopMetal1 stripe, but the chip lands its straps on the feed
    # stripes only, so the abstract offers a square of stripe width at each end of a feed stripe
    set tech [ord::get_db_tech]
    foreach {net points} [feed_points $feed_file] {
        set bterm [$block findBTerm $net]
        set stripes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend stripes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        foreach point $points {
            lassign $point layer x y
            set x [expr {round($x * $microns)}]
            set y [expr {round($y * $microns)}]
            set found {}
            foreach stripe $stripes {
                lassign $stripe stripe_layer x0 y0 x1 y1
                if {$stripe_layer eq $layer && $x0 < $x && $x < $x1 && $y0 < $y && $y < $y1
                    && ($found eq {} || $y1 - $y0 > [lindex $found 4] - [lindex $found 2])} {
                    set found $stripe
                }
            }
            if {$found eq {}} {
                error "handoff: no $layer stripe of $net under the feed point $point"
            }
            lassign $found layer x0 y0 x1 y1
            set side [expr {$x1 - $x0}]
            if {$y - $y0 < $y1 - $y} {
                set y1 [expr {$y0 + $side}]
            } else {
                set y0 [expr {$y1 - $side}]
            }
            odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
        }
        $bpin setPlacementStatus FIRM
    }

    # abstract
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef

    # antenna diodes are taken out before extraction, so that the parasitics name only cells of
    # the logical netlist; their wires stay and the diode's own capacitance is lost
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $antenna_diode} {
            odb::dbInst_destroy $inst
        }
    }
    write_verilog -remove_cells $physical_cells $handoff_dir/$design.v

    # parasitics
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set typical_spef $handoff_dir/${design}_typ_1p20V_25C.spef
    write_spef $typical_spef
    set channel [open $typical_spef]
    set typical [read $channel]
    close $channel
    foreach corner {slow_1p08V_125C fast_1p32V_m40C} {
        set unit "*C_UNIT [dict get $capacitance_scale $corner] PF"
        if {![regsub -line {^\*C_UNIT 1 PF$} $typical $unit scaled]} {
            error "handoff: no capacitance unit of 1 PF in $typical_spef"
        }
        set channel [open $handoff_dir/${design}_$corner.spef w]
        puts -nonewline $channel $scaled
        close $channel
    }
    unset typical scaled
}

# each mode has a run of its own, because its budgets count from the mean clock arrival in
# that mode, and it reads the netlist so that no constraint names the supply ports
if {$step eq "constraints"} {
    set mode $::env(HANDOFF_MODE)
    source flow/libraries.tcl
    read_handoff_netlist
    set slow_spef $handoff_dir/${design}_slow_1p08V_125C.spef
    set fast_spef $handoff_dir/${design}_fast_1p32V_m40C.spef
    read_spef -corner slow $slow_spef
    read_spef -corner fast $fast_spef
    set ::clock_tree_built 1
    read_checked_sdc $sdc_dir/$mode.sdc

    # once the constraints have asked for an arrival, their port loads reach the timer only
    # through the parasitics read again
    read_spef -corner slow $slow_spef
    read_spef -corner fast $fast_spef
    write_sdc -digits 4 $handoff_dir/${design}_$mode.sdc
}

# the timing views and the port timing that checks them take the functional constraints,
# with the driving cells of the loaded corner and not of the slow library they name
# commands that name cells or pins inside the block are left out too, since the view has none
proc port_constraints {file} {
    global handoff_dir design
    set channel [open $handoff_dir/${design}_func.sdc]
    set text [string map [list "\\\n" " "] [read $channel]]
    set kept {}
    foreach line [split $text \n] {
        if {[regexp {^\s*set_(input|output)_delay} $line]} continue
        if {[regexp {get_cells|get_pins} $line]} continue
        regsub {\s-library \S+} $line {} line
        lappend kept $line
    }
    close $channel
    set channel [open $file w]
    puts $channel [join $kept \n]
    close $channel
}

if {$step eq "timing"} {
    set corner $::env(HANDOFF_CORNER)
    foreach lib [dict get $corner_libs $corner] {
        read_liberty $lib
    }
    read_handoff_netlist

    # the view takes no input drivers, because write_timing_model adds the driver's delay into
    # every arc, and the chip gives each pin its own driver
    set channel [open $handoff_dir/${design}_func.sdc]
    set kept [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*set_driving_cell}]
    close $channel
    set view_sdc $work_dir/timing_model_$corner.sdc
    set channel [open $view_sdc w]
    puts $channel [join $kept \n]
    close $channel
    read_checked_sdc $view_sdc
    read_spef $handoff_dir/${design}_$corner.spef
    report_clock_latency -digits 3
    write_timing_model -library_name ${design}_$corner -cell_name $design $handoff_dir/${design}_$corner.lib
}

# worst setup and hold slack at every port, with zero external delays, in a table
proc port_slacks {file} {
    set channel [open $file w]
    puts $channel "port\tdirection\tsetup_slack_ns\thold_slack_ns"
    foreach object [get_ports *] {
        set port [get_full_name $object]
        set direction [get_property $object direction]
        # the resets are bounded by a maximum delay that ignores the clock latency inside the
        # block, which a view can't hold, so their recovery arcs are not compared
        if {$port in {clk tck rst_n trst_n} || $direction ni {input output}} continue
        set setup [get_property $object slack_max]
        set hold [get_property $object slack_min]
        puts $channel [format "%s\t%s\t%s\t%s" $port $direction $setup $hold]
    }
    close $channel
}

proc zero_port_delays {} {
    set test_ports {tms tdi tdo}
    set clock_ports {clk tck}
    foreach port [lmap object [all_inputs] {get_full_name $object}] {
        if {$port in $clock_ports} continue
        set clock [expr {$port in $test_ports ? "tck" : "clk"}]
        set_input_delay 0.0 -clock $clock [get_ports $port]
    }
    foreach port [lmap object [all_outputs] {get_full_name $object}] {
        set clock [expr {$port in $test_ports ? "tck" : "clk"}]
        set_output_delay 0.0 -clock $clock [get_ports $port]
    }
}

# port paths of the routed block, timed as sign-off times them
if {$step eq "flat_ports"} {
    set corner $::env(HANDOFF_CORNER)
    foreach lib [dict get $corner_libs $corner] {
        read_liberty $lib
    }
    read_handoff_netlist
    set comparison_sdc $work_dir/ports_flat_$corner.sdc
    port_constraints $comparison_sdc
    read_checked_sdc $comparison_sdc
    zero_port_delays
    read_spef $handoff_dir/${design}_$corner.spef
    port_slacks $work_dir/ports_flat_$corner.tsv
}

# the same port paths through the timing view, placed as the only cell of a wrapper
# the view holds no derate, so the wrapper is timed with the block's own, as a chip would time it
if {$step eq "model_ports"} {
    set corner $::env(HANDOFF_CORNER)
    set lib_file [view_file HANDOFF_LIB $handoff_dir/${design}_$corner.lib]
    foreach lib [dict get $corner_libs $corner] {
        read_liberty $lib
    }
    read_liberty $lib_file
    read_cell_lefs
    read_lef $lef_file

    set buses {}
    set master [[ord::get_db] findMaster $design]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set name [$mterm getName]
        set direction [string tolower [$mterm getIoType]]
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
            if {![dict exists $buses $bus] || $bit > [lindex [dict get $buses $bus] 1]} {
                dict set buses $bus [list $direction $bit]
            }
        } else {
            dict set buses $name [list $direction -1]
        }
    }
    set wrapper $work_dir/wrapper_$corner.v
    set channel [open $wrapper w]
    puts $channel "module ${design}_wrapper ([join [dict keys $buses] {, }]);"
    dict for {bus shape} $buses {
        lassign $shape direction top
        puts $channel [expr {$top < 0 ? "  $direction $bus;" : "  $direction \[$top:0\] $bus;"}]
    }
    set connections [lmap bus [dict keys $buses] {string cat "    ." $bus ( $bus )}]
    puts $channel "  $design block (\n[join $connections ,\n]\n  );"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design ${design}_wrapper

    # pins and figures of the view
    set faults {}
    set lib_pins [get_lib_pins */$design/*]
    dict for {bus shape} $buses {
        lassign $shape direction top
        set names [list $bus]
        if {$top >= 0} {
            set names {}
            for {set bit 0} {$bit <= $top} {incr bit} {
                lappend names "$bus\[$bit\]"
            }
        }
        foreach name $names {
            set pin [get_lib_pins -quiet */$design/$name]
            if {![llength $pin]} {
                lappend faults "lib $corner: no pin $name"
            } elseif {[get_property $pin direction] ne $direction} {
                lappend faults "lib $corner: pin $name is [get_property $pin direction], in the abstract $direction"
            }
        }
    }
    set channel [open $lib_file]
    set text [read $channel]
    close $channel
    set facts [dict create pins [llength $lib_pins] arcs [regexp -all {timing_type : (setup_rising|hold_rising|rising_edge|falling_edge);} $text]]
    foreach {key pattern} {
        voltage {nom_voltage : ([-0-9.]+);}
        temperature {nom_temperature : ([-0-9.]+);}
        insertion {pin\("clk"\).*?timing_type : max_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([0-9.]+),}
        minimum_period {pin\("clk"\).*?timing_type : minimum_period;\s*rise_constraint\(\w+\) \{\s*values\("([0-9.]+)"}
    } {
        if {[regexp $pattern $text -> value]} {
            dict set facts $key $value
        } else {
            lappend faults "lib $corner: no $key in the view"
        }
    }
    set channel [open $work_dir/lib_facts_$corner.txt w]
    dict for {key value} $facts {
        puts $channel "$key $value"
    }
    close $channel
    if {[llength $faults]} {
        error "handoff: the view does not match the abstract\n[join $faults \n]"
    }

    set comparison_sdc $work_dir/ports_model_$corner.sdc
    port_constraints $comparison_sdc
    read_checked_sdc $comparison_sdc
    zero_port_delays
    port_slacks $work_dir/ports_model_$corner.tsv
}

# logical netlist in the timer, against the routed block
if {$step eq "check_netlist"} {
    set routed [read_routed_def $final_def]
    set faults {}
    foreach lib $slow_libs {
        read_liberty $lib
    }
    read_handoff_netlist
    set block [ord::get_db_block]

    set ports {}
    foreach bterm [$block getBTerms] {
        dict set ports [$bterm getName] [$bterm getIoType]
    }
    set signal_pins {}
    dict for {name pin} [dict get $routed pins] {
        if {[dict get $pin use] eq "SIGNAL"} {
            dict set signal_pins $name [dict get $pin direction]
        }
    }
    foreach name [lsort -unique [concat [dict keys $ports] [dict keys $signal_pins]]] {
        if {![dict exists $ports $name] || ![dict exists $signal_pins $name]} {
            lappend faults "netlist: $name is a port of one of netlist and routed block only"
        } elseif {[dict get $ports $name] ne [dict get $signal_pins $name]} {
            lappend faults "netlist: $name is [dict get $ports $name] in the netlist, [dict get $signal_pins $name] in the routed block"
        }
    }

    set masters {}
    foreach inst [$block getInsts] {
        dict incr masters [[$inst getMaster] getName]
    }
    set expected [dict filter [dict get $routed masters] script {master count} {expr {$master ni $physical_cells}}]
    foreach master [lsort -unique [concat [dict keys $masters] [dict keys $expected]]] {
        set found [expr {[dict exists $masters $master] ? [dict get $masters $master] : 0}]
        set wanted [expr {[dict exists $expected $master] ? [dict get $expected $master] : 0}]
        if {$found != $wanted} {
            lappend faults "netlist: $found instances of $master against $wanted in the routed block"
        }
        if {$found && ![llength [get_lib_cells -quiet $master]]} {
            lappend faults "netlist: $master has no timing model"
        }
    }
    set instances [llength [$block getInsts]]
    set rows [list [list $design.v "the timer" \
        "[dict size $ports] ports equal to the routed signal pins, $instances instances equal to the routed block without fill and antenna cells, every cell linked to its Liberty" pass]]
    finish_check $work_dir/netlist.rows $rows $faults
}

# netlist for the chip's LVS, with every cell and the supply connections
if {$step eq "check_physical"} {
    set routed [read_routed_def $final_def]
    set faults {}
    read_cell_lefs
    read_verilog $handoff_dir/${design}_physical.v
    link_design $design
    set block [ord::get_db_block]

    set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
    set pins [lsort [dict keys [dict get $routed pins]]]
    if {$ports ne $pins} {
        lappend faults "physical netlist: its [llength $ports] ports differ from the [llength $pins] pins of the routed block"
    }
    set masters {}
    set unconnected 0
    foreach inst [$block getInsts] {
        dict incr masters [[$inst getMaster] getName]
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                incr unconnected
                if {$unconnected <= 10} {
                    lappend faults "physical netlist: [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
                }
            }
        }
    }
    if {$unconnected > 10} {
        lappend faults "physical netlist: [expr {$unconnected - 10}] more supply pins off their rail"
    }
    dict for {master count} [dict get $routed masters] {
        set found [expr {[dict exists $masters $master] ? [dict get $masters $master] : 0}]
        if {$found != $count} {
            lappend faults "physical netlist: $found instances of $master against $count in the routed block"
        }
    }
    if {[dict size $masters] != [dict size [dict get $routed masters]]} {
        lappend faults "physical netlist: [dict size $masters] masters against [dict size [dict get $routed masters]] in the routed block"
    }
    set physical 0
    foreach master $physical_cells {
        if {[dict exists $masters $master]} {
            incr physical [dict get $masters $master]
        }
    }
    set rows [list [list ${design}_physical.v "the router" \
        "[llength $ports] ports with VDD and VSS, [llength [$block getInsts]] instances equal to the routed block ($physical fill and antenna cells), every supply pin on its rail" pass]]
    finish_check $work_dir/physical.rows $rows $faults
}

# abstract in the router, against the routed block and the feed points
if {$step eq "check_lef"} {
    set routed [read_routed_def $final_def]
    set faults {}
    set units [dict get $routed units]
    set die [dict get $routed die]
    lassign $die dx0 dy0 dx1 dy1
    read_lef $tech_lef
    read_lef $lef_file
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        error "handoff: $lef_file holds no macro $design"
    }
    set microns [[ord::get_db_tech] getDbUnitsPerMicron]
    if {$microns != $units} {
        error "handoff: the router reads $microns units per micron and the routed block has $units"
    }
    set width [expr {double([$master getWidth]) / $microns}]
    set height [expr {double([$master getHeight]) / $microns}]
    set die_width [expr {double($dx1 - $dx0) / $units}]
    set die_height [expr {double($dy1 - $dy0) / $units}]
    if {[$master getType] ne "BLOCK" || $width != $die_width || $height != $die_height} {
        lappend faults "lef: class [$master getType], size $width by $height against the die's $die_width by $die_height"
    }

    # signal pins
    set sides {}
    set outside {}
    set lef_pins {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set lef_pins $name [dict create direction [$mterm getIoType] use [$mterm getSigType] boxes [lsort $boxes]]
    }
    dict for {name pin} [dict get $routed pins] {
        if {[dict get $pin use] ne "SIGNAL"} continue
        if {![dict exists $lef_pins $name]} {
            lappend faults "lef: pin $name of the routed block is missing"
            continue
        }
        set abstract [dict get $lef_pins $name]
        if {[dict get $abstract direction] ne [dict get $pin direction]} {
            lappend faults "lef: pin $name is [dict get $abstract direction], in the routed block [dict get $pin direction]"
        }
        if {[dict get $abstract boxes] ne [lsort [dict get $pin boxes]]} {
            lappend faults "lef: pin $name has shapes [dict get $abstract boxes], in the routed block [dict get $pin boxes]"
        }
        foreach box [dict get $abstract boxes] {
            lassign $box layer x0 y0 x1 y1
            set side [pin_side $box $die]
            if {$side ne [pin_side [lindex [dict get $pin boxes] 0] $die] || $side eq {}} {
                lappend faults "lef: pin $name lies on side '$side'"
            }
            if {$layer ni $block_layers} {
                lappend faults "lef: pin $name has a shape on $layer"
            }
            dict lappend sides "$side $layer" $name
            if {$x0 < $dx0 || $y0 < $dy0 || $x1 > $dx1 || $y1 > $dy1} {
                lappend outside $name
            }
        }
    }
    set signal_count 0
    dict for {name abstract} $lef_pins {
        if {[dict get $abstract use] in {POWER GROUND}} continue
        incr signal_count
        if {![dict exists $routed pins $name]} {
            lappend faults "lef: pin $name is not a pin of the routed block"
        }
    }

    # supply pins at the feed points of the chip
    set points [feed_points $feed_file]
    set channel [open [view_file HANDOFF_CONFIG signoff/$design.toml]]
    set configuration [read $channel]
    close $channel
    foreach {net type} {VDD POWER VSS GROUND} {
        if {![regexp -line "^sources\\.$net = \\\[(.*)\\\]\$" $configuration -> sources]} {
            lappend faults "lef: the sign-off configuration has no power sources of $net"
            continue
        }
        set configured [lsort [lmap {layer x y} [regsub -all {[\[\],"]} $sources { }] {list $layer [format %.3f $x] [format %.3f $y]}]]
        set listed [lsort [lmap point [dict get $points $net] {lassign $point layer x y; list $layer [format %.3f $x] [format %.3f $y]}]]
        if {$configured ne $listed} {
            lappend faults "lef: feed points of $net differ between the grid ($listed) and the sign-off configuration ($configured)"
        }
        if {![dict exists $lef_pins $net] || [dict get $lef_pins $net use] ne $type} {
            lappend faults "lef: no $type pin $net"
            continue
        }
        set boxes [dict get $lef_pins $net boxes]
        if {[llength $boxes] != [llength $listed]} {
            lappend faults "lef: $net has [llength $boxes] shapes for [llength $listed] feed points"
        }
        set edges {}
        foreach point $listed {
            lassign $point layer x y
            set x [expr {round($x * $units)}]
            set y [expr {round($y * $units)}]
            set under [lsearch -all -inline -index 0 $boxes $layer]
            set hits [lmap box $under {lassign $box - x0 y0 x1 y1; expr {$x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1 ? $box : [continue]}}]
            if {[llength $hits] != 1} {
                lappend faults "lef: $net has [llength $hits] shapes over the feed point $point"
                continue
            }
            set box [lindex $hits 0]
            lappend edges [pin_side $box $die]
            set covered 0
            foreach stripe [dict get $routed pins $net boxes] {
                lassign $stripe stripe_layer sx0 sy0 sx1 sy1
                lassign $box - x0 y0 x1 y1
                if {$stripe_layer eq $layer && $sx0 <= $x0 && $x1 <= $sx1 && $sy0 <= $y0 && $y1 <= $sy1} {
                    set covered 1
                }
            }
            if {!$covered} {
                lappend faults "lef: the $net shape $box is not on a routed $net stripe"
            }
        }
        if {[llength [lsearch -all $edges north]] != 3 || [llength [lsearch -all $edges south]] != 3} {
            lappend faults "lef: $net feed shapes lie on [join $edges {, }], not three north and three south"
        }
    }

    # obstructions
    set blocked {}
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        if {[$box xMin] <= $dx0 && [$box yMin] <= $dy0 && [$box xMax] >= $dx1 && [$box yMax] >= $dy1} {
            lappend blocked $layer
        }
        if {$layer ni $block_layers} {
            lappend faults "lef: obstruction on $layer"
        }
    }
    set blocked [lsort -unique $blocked]
    foreach layer $block_layers {
        if {$layer ni $blocked} {
            lappend faults "lef: $layer is not blocked over the whole outline"
        }
    }

    set summary {}
    foreach key [lsort [dict keys $sides]] {
        lappend summary "[llength [dict get $sides $key]] $key"
    }
    set note [expr {[llength $outside] ? ", [join [lsort -unique $outside] { and }] reach beyond the outline as in the routed block" : ""}]
    set rows [list [list $design.lef "the router" \
        "$width by $height um, $signal_count signal pins equal to the routed pins in shape, layer and side ([join $summary {, }])$note, VDD and VSS on six TopMetal1 squares each over the feed points, three north and three south, obstructions over the outline on [join $blocked {, }]" pass]]
    finish_check $work_dir/lef.rows $rows $faults
}

# constraints and parasitics in the timer
if {$step eq "check_timing_files"} {
    set faults {}
    set rows {}
    foreach lib $slow_libs {
        read_liberty $lib
    }
    read_handoff_netlist

    foreach mode $modes {
        set_mode $mode
        read_checked_sdc $handoff_dir/${design}_$mode.sdc
        set channel [open $sdc_dir/$mode.sdc]
        set text [read $channel]
        close $channel
        # a grade's modes take the period from the grade's own file beside them
        if {![regexp {set clk_period ([0-9.]+)} $text -> committed_period]} {
            set channel [open $sdc_dir/period.sdc]
            regexp {set core_period ([0-9.]+)} [read $channel] -> committed_period
            close $channel
        }
        set period [get_property [get_clocks clk] period]
        if {abs($period - $committed_period) > 1e-4 || [llength [get_clocks tck]] != 1} {
            lappend faults "sdc $mode: clk period $period against $committed_period, or no tck"
        }
        lappend rows [list ${design}_$mode.sdc "the timer" "read with no unmatched name, clk period [format %.3f $period] ns, tck 50 ns" pass]
    }

    # the only drivers without parasitics may be pins whose net has no load
    foreach corner $corners {
        set spef $handoff_dir/${design}_$corner.spef
        set channel [open $spef]
        set header [read $channel 2000]
        close $channel
        set unit [dict get $capacitance_scale $corner]
        if {![regexp -line "^\\*C_UNIT $unit PF\$" $header]} {
            lappend faults "spef $corner: capacitance unit is not $unit PF"
        }
        read_spef $spef
        with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
        set loaded 0
        foreach line [split $annotation \n] {
            set name [string trim $line]
            if {![string match */* $name] || [string match {Found *} $name]} continue
            set net [get_nets -quiet -of_objects [get_pins $name]]
            if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
                incr loaded
            }
        }
        if {$loaded} {
            lappend faults "spef $corner: $loaded loaded nets have no parasitics"
        }
        if {![regexp {Found (\d+) unannotated} $annotation -> unloaded]} {
            lappend faults "spef $corner: no count of unannotated drivers in the annotation report"
            set unloaded ?
        }
        lappend rows [list ${design}_$corner.spef "the timer" "capacitance unit $unit PF, every loaded net annotated ($unloaded drivers without a load)" pass]
    }
    finish_check $work_dir/timing_files.rows $rows $faults
}
