# pins, masters and places on each signal net, to find the nets that an edit touched
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set entries {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend entries [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend entries [list port [$bterm getName]]
        }
        dict set pins [$net getName] [lsort $entries]
    }
    return $pins
}

# a net whose pins differ from the snapshot loses its wires, so that the router takes it again
proc release_touched_nets {before file} {
    set block [ord::get_db_block]
    set touched {}
    dict for {name entries} [net_pins] {
        if {[dict exists $before $name] && [dict get $before $name] eq $entries} continue
        lappend touched $name
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set channel [open $file w]
    puts $channel [join [lsort $touched] \n]
    close $channel
    return $touched
}

# every placed cell but the new and resized ones is locked around legalization, so only those move
proc place_new_cells {new_cells} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getName] in $new_cells} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

proc read_start_parasitics {} {
    global eco_parasitics eco_spef_files
    foreach {scene file} $eco_spef_files {
        read_spef -corner $scene $eco_parasitics/$file.spef
    }
}

# fillers out and decap kept: remove_fillers takes every spacer, and the library makes the decap
# cells spacers too
proc remove_plain_fillers {} {
    set block [ord::get_db_block]
    set decap {}
    set fillers {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isFiller]} continue
        if {[string match sg13g2_decap_* [$master getName]]} {
            lappend decap $inst
        } else {
            lappend fillers $inst
        }
    }
    if {![llength $decap]} {
        remove_fillers
        return
    }
    foreach inst $fillers {
        odb::dbInst_destroy $inst
    }
    puts "remove_plain_fillers: [llength $fillers] fillers removed, [llength $decap] decap cells kept"
}
