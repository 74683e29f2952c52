set faults {}

# every endpoint constrained, every input delayed
# the spare flops' clock pins are tied until a metal change uses them, or until the tree takes
# them where it clocks them, so a list of unclocked pins that holds nothing else is dropped
with_output_to_variable setup_findings {check_setup -verbose}
set kept {}
set unclocked {}
foreach line [concat [split $setup_findings \n] {{}}] {
    if {[regexp {^Warning: There (is|are) \d+ unclocked register/latch pins?\.$} $line]} {
        set unclocked [list $line]
        continue
    }
    if {[llength $unclocked] && [regexp {^\s+\S+$} $line]} {
        lappend unclocked $line
        continue
    }
    if {[llength $unclocked]} {
        set pins [lmap pin [lrange $unclocked 1 end] {string trim $pin}]
        set spares_tied [expr {$spare_flop_clock eq "tied" || !([info exists ::clock_tree_built] && $::clock_tree_built)}]
        if {$spares_tied && [llength $pins] && ![llength [lsearch -all -inline -regexp -not $pins {^spare_c\d+_flop/CLK$}]]} {
            puts "checks: [llength $pins] spare flops with their clock tied"
        } else {
            lappend kept {*}$unclocked
        }
        set unclocked {}
    }
    lappend kept $line
}
set setup_findings [join $kept \n]
if {[string trim $setup_findings] ne ""} {
    lappend faults "the timing setup is not clean:\n$setup_findings"
}

# macros inside the core, on the grid, apart from each other
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend faults "macro $name stands in [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}
if {[llength $macros] != 16} {
    lappend faults "[llength $macros] macros, 16 expected"
}

# legal rows
with_output_to_variable placement_findings {set failed [catch {check_placement} message]}
if {$failed} {
    lappend faults "the placement is not legal: $message\n$placement_findings"
}

# every supply pin on its rail, and each rail connected
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set rail [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $rail} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $rail"
        }
    }
}
foreach rail {VDD VSS} {
    with_output_to_variable grid_findings {set failed [catch {check_power_grid -net $rail} message]}
    puts -nonewline $grid_findings
    if {$failed || !$message} {
        lappend faults "the $rail grid is not connected: $message\n$grid_findings"
    }
}

# every standard cell with an output drives a load, but for the spares and the revision cells,
# which wait for a metal change
set unloaded {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[regexp {^spare_c\d+_|\.g_revision\\?\[\d+\\?\]\.u_revision\.u_(high|low)$} [$inst getName]]} continue
    set outputs 0
    set loads 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        incr loads [llength [$net getBTerms]]
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                incr loads
            }
        }
    }
    if {$outputs && !$loads} {
        lappend unloaded [$inst getName]
    }
}
if {[llength $unloaded]} {
    lappend faults "[llength $unloaded] cells drive nothing: [lrange $unloaded 0 9]"
}

if {[llength $faults]} {
    error "checks failed:\n[join $faults \n]"
}
puts "checks: timing setup, macros, supply pins and cell loads clean"
