source flow/settings.tcl
source flow/procs.tcl

set handoff_dir $build_dir/handoff
set work_dir $handoff_dir/work
set step $::env(HANDOFF_STEP)
set modes {func shift mbist}
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}

# corner libraries
# the SRAM has no view at -40 C, so its -55 C view stands in at the fast corner
set corner_libs [dict create \
    slow_1p08V_125C [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib] \
    typ_1p20V_25C [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib] \
    fast_1p32V_m40C [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]]

# the rules hold one typical model, so the slow and fast files scale every capacitance by
# 1.12 and 0.88 through their unit, as the sign-off extraction does, and keep the resistance
set capacitance_scale [dict create slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88]

proc read_handoff_netlist {} {
    global tech_lef cell_lefs handoff_dir design
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_verilog $handoff_dir/$design.v
    link_design $design
}

if {$step eq "block"} {
    read_db $build_dir/finish/7_final.odb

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

    # abstract
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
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
    read_checked_sdc constraints/$mode.sdc

    # once the constraints have asked for an arrival, their port loads reach the timer only
    # through the parasitics read again
    read_spef -corner slow $slow_spef
    read_spef -corner fast $fast_spef
    write_sdc -digits 4 $handoff_dir/${design}_$mode.sdc
}

if {$step eq "timing"} {
    set corner $::env(HANDOFF_CORNER)
    foreach lib [dict get $corner_libs $corner] {
        read_liberty $lib
    }
    read_handoff_netlist

    # the view takes the functional constraints without the input drivers, because
    # write_timing_model adds the driver's delay into every arc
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

if {$step eq "check"} {
    set faults {}
    set rows {}

    # outline and pins of the routed block
    set channel [open $build_dir/finish/$design.def]
    set def_pins {}
    while {[gets $channel line] >= 0} {
        regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
        regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1
        if {[regexp {^\s+- (\S+) \+ NET} $line -> name]} {
            lappend def_pins $name
        }
        if {[string match {END PINS*} $line]} break
    }
    close $channel
    set die_width [expr {double($x1 - $x0) / $def_units}]
    set die_height [expr {double($y1 - $y0) / $def_units}]
    set signal_pins [lsort [lsearch -all -inline -not -regexp $def_pins {^(VDD|VSS)$}]]

    # netlist
    foreach lib $slow_libs {
        read_liberty $lib
    }
    read_handoff_netlist
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        dict set ports [$bterm getName] [$bterm getIoType]
    }
    set port_names [lsort [dict keys $ports]]
    if {$port_names ne $signal_pins} {
        lappend faults "netlist: its [llength $port_names] ports differ from the [llength $signal_pins] signal pins of the routed block"
    }
    lappend rows [list netlist $design.v "[llength $port_names] ports, equal to the routed block's signal pins, linked"]

    # constraints
    foreach mode $modes {
        set_mode $mode
        read_checked_sdc $handoff_dir/${design}_$mode.sdc
        set channel [open constraints/$mode.sdc]
        regexp {set clk_period ([0-9.]+)} [read $channel] -> committed_period
        close $channel
        set period [get_property [get_clocks clk] period]
        if {abs($period - $committed_period) > 1e-4 || [llength [get_clocks tck]] != 1} {
            lappend faults "sdc $mode: clk period $period against $committed_period, or no tck"
        }
        lappend rows [list sdc ${design}_$mode.sdc "read with no unmatched name, clk period $period ns"]
    }

    # parasitics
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
        regexp {Found (\d+) unannotated} $annotation -> unloaded
        lappend rows [list spef ${design}_$corner.spef "capacitance unit $unit PF, every loaded net annotated ($unloaded drivers without a load)"]
    }

    # abstract
    set allowed_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
    read_lef $handoff_dir/$design.lef
    set master [[ord::get_db] findMaster $design]
    set microns [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [expr {double([$master getWidth]) / $microns}]
    set height [expr {double([$master getHeight]) / $microns}]
    if {[$master getType] ne "BLOCK" || abs($width - $die_width) > 1e-3 || abs($height - $die_height) > 1e-3} {
        lappend faults "lef: class [$master getType], size $width by $height against the die's $die_width by $die_height"
    }
    set lef_signals {}
    set taps {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set layers {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
        foreach layer [lsort -unique $layers] {
            if {$layer ni $allowed_layers} {
                lappend faults "lef: pin $name has a shape on $layer"
            }
        }
        if {![llength $layers]} {
            lappend faults "lef: pin $name has no shape"
        }
        if {[$mterm getSigType] in {POWER GROUND}} {
            dict set taps $name [list [$mterm getSigType] [lsort -unique $layers] [llength $layers]]
            continue
        }
        lappend lef_signals $name
        if {[dict exists $ports $name] && [$mterm getIoType] ne [dict get $ports $name]} {
            lappend faults "lef: pin $name is [$mterm getIoType], the port [dict get $ports $name]"
        }
    }
    if {[lsort $lef_signals] ne $port_names} {
        lappend faults "lef: its [llength $lef_signals] signal pins differ from the netlist's [llength $port_names] ports"
    }
    foreach {supply type} {VDD POWER VSS GROUND} {
        if {![dict exists $taps $supply]} {
            lappend faults "lef: no supply pin $supply"
            continue
        }
        lassign [dict get $taps $supply] found_type found_layers shapes
        if {$found_type ne $type || $found_layers ne "TopMetal1" || $shapes < 6} {
            lappend faults "lef: $supply is $found_type with $shapes shapes on $found_layers"
        }
    }
    set blocked {}
    foreach box [$master getObstructions] {
        lappend blocked [[$box getTechLayer] getName]
    }
    set blocked [lsort -unique $blocked]
    foreach layer $blocked {
        if {$layer ni $allowed_layers} {
            lappend faults "lef: obstruction on $layer"
        }
    }
    foreach layer $allowed_layers {
        if {$layer ni $blocked} {
            lappend faults "lef: no obstruction on $layer"
        }
    }
    lappend rows [list lef $design.lef "[llength $lef_signals] signal pins equal to the ports, VDD and VSS on TopMetal1, obstructions on [join $blocked {, }], $width by $height um"]

    # timing views
    set nominal [dict create slow_1p08V_125C {1.08 125.0} typ_1p20V_25C {1.2 25.0} fast_1p32V_m40C {1.32 -40.0}]
    set insertion {}
    set minimum_periods {}
    set arc_counts {}
    foreach corner $corners {
        set library ${design}_$corner
        set file $handoff_dir/$library.lib
        read_liberty $file
        set count 0
        foreach name $port_names {
            set pin [get_lib_pins -quiet $library/$design/$name]
            if {![llength $pin]} {
                lappend faults "lib $corner: no pin $name"
                continue
            }
            incr count
            set direction [get_property [get_ports $name] direction]
            if {[get_property $pin direction] ne $direction} {
                lappend faults "lib $corner: pin $name is [get_property $pin direction], the port $direction"
            }
        }
        set all_pins [llength [get_lib_pins $library/$design/*]]
        if {$all_pins != [llength $port_names]} {
            lappend faults "lib $corner: $all_pins pins against [llength $port_names] ports"
        }
        set channel [open $file]
        set text [read $channel]
        close $channel
        regexp {nom_voltage : ([-0-9.]+);} $text -> voltage
        regexp {nom_temperature : ([-0-9.]+);} $text -> temperature
        lassign [dict get $nominal $corner] nominal_voltage nominal_temperature
        if {$voltage != $nominal_voltage || $temperature != $nominal_temperature} {
            lappend faults "lib $corner: written at $voltage V and $temperature C"
        }
        if {![regexp {pin\("clk"\).*?timing_type : max_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([0-9.]+),} $text -> latency]} {
            lappend faults "lib $corner: no insertion delay of clk"
            set latency 0
        }
        if {![regexp {pin\("clk"\).*?timing_type : minimum_period;\s*rise_constraint\(\w+\) \{\s*values\("([0-9.]+)"} $text -> minimum_period]} {
            lappend faults "lib $corner: no minimum period of clk"
            set minimum_period 0
        }
        dict set insertion $corner $latency
        dict set minimum_periods $corner $minimum_period
        set arcs [regexp -all {timing_type : (setup_rising|hold_rising|rising_edge);} $text]
        lappend arc_counts $arcs
        lappend rows [list lib $library.lib "$count pins equal to the ports, $voltage V, $temperature C, clk insertion $latency ns, clk minimum period $minimum_period ns, $arcs setup, hold and clock-to-output arcs"]
    }
    if {[llength [lsort -unique $arc_counts]] != 1 || [lindex $arc_counts 0] == 0} {
        lappend faults "lib: the corners have different arcs ($arc_counts)"
    }

    # a view written with another corner loaded takes that corner's delays
    foreach {figure values} [list insertion $insertion "minimum period" $minimum_periods] {
        lassign [dict values $values] slow typical fast
        if {!($slow > $typical && $typical > $fast)} {
            lappend faults "lib: the clk $figure does not fall from slow to fast ($slow, $typical, $fast)"
        }
    }

    # summary
    set channel [open $work_dir/views.txt w]
    puts $channel [format "%-7s %-36s %10s  %s" view file bytes check]
    lappend rows [list gds $design.gds "same bytes as the final layout stream"]
    foreach row $rows {
        lassign $row view file check
        puts $channel [format "%-7s %-36s %10d  %s" $view $file [file size $handoff_dir/$file] $check]
    }
    close $channel
    puts [exec cat $work_dir/views.txt]
    if {[llength $faults]} {
        error "handoff: the views do not match the block\n[join $faults \n]"
    }
    file rename -force $work_dir/views.txt $handoff_dir/views.txt
}
