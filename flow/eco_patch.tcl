source flow/settings.tcl
source flow/procs.tcl
source flow/eco_settings.tcl
source flow/eco_procs.tcl

read_db $build_dir/finish/7_final.odb
source flow/libraries.tcl
set ::clock_tree_built 1
read_mode_constraints
set block [ord::get_db_block]
set db [ord::get_db]
set patch_dir $eco_dir/patch
file mkdir $patch_dir

# fillers out, so that new cells find room; the finish puts them back
remove_fillers
set before [net_pins]
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [[$inst getMaster] getName]
}

# registers, latches and clock gates, where a sweep stops
set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}

# nets of the new netlist's cones
# a leaf that an input port drives is taken behind the port's buffer, which keeps the port
# buffered as the sign-off requires
proc leaf_net {kind args} {
    global cone_nets eco_prefix
    set block [ord::get_db_block]
    switch $kind {
        cone {
            set name [lindex $args 0]
            if {![dict exists $cone_nets $name]} {
                dict set cone_nets $name [odb::dbNet_create $block "${eco_prefix}net_[dict size $cone_nets]"]
            }
            return [dict get $cone_nets $name]
        }
        register {
            lassign $args inst_name pin_name
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                error "eco_patch: register $inst_name of the new netlist is not in the database"
            }
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "eco_patch: $inst_name/$pin_name has no net in the database"
            }
            return [$iterm getNet]
        }
        port {
            set bterm [$block findBTerm [lindex $args 0]]
            if {$bterm eq "NULL"} {
                error "eco_patch: port [lindex $args 0] is not in the database"
            }
            set net [$bterm getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[lindex $loads 0] getInst] getMaster] getName]]} {
                foreach iterm [[[lindex $loads 0] getInst] getITerms] {
                    if {[$iterm isOutputSignal]} {
                        return [$iterm getNet]
                    }
                }
            }
            return $net
        }
        default {
            error "eco_patch: unknown leaf kind $kind"
        }
    }
}

# copy the cones
set cone_nets [dict create]
set cone_cells [dict create]
set endpoints {}
set channel [open $eco_dir/cones.tsv]
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        endpoint {
            lappend endpoints [lrange $fields 1 end]
        }
        gate {
            lassign $fields kind name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "eco_patch: no master $master_name"
            }
            set inst [odb::dbInst_create $block $master "${eco_prefix}cell_[dict size $cone_cells]"]
            dict set cone_cells $name $inst
        }
        pin {
            set inst [dict get $cone_cells [lindex $fields 1]]
            set iterm [$inst findITerm [lindex $fields 2]]
            if {$iterm eq "NULL"} {
                error "eco_patch: [[$inst getMaster] getName] has no pin [lindex $fields 2]"
            }
            $iterm connect [leaf_net {*}[lrange $fields 3 end]]
        }
        default {
            error "eco_patch: cannot read line: $line"
        }
    }
}
close $channel
if {![llength $endpoints]} {
    error "eco_patch: the cone file names no register"
}

# reconnect each changed register and put its new cone beside it
set old_nets {}
foreach endpoint $endpoints {
    lassign $endpoint inst_name pin_name kind
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco_patch: register $inst_name is not in the database"
    }
    set iterm [$inst findITerm $pin_name]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [leaf_net {*}[lrange $endpoint 2 end]]
    if {$old ne "NULL"} {
        lappend old_nets $old
    }
    set location [$inst getLocation]
    dict for {name cell} $cone_cells {
        if {[$cell getPlacementStatus] eq "NONE"} {
            $cell setLocation {*}$location
            $cell setPlacementStatus PLACED
        }
    }
}

# sweep the old cones back to the registers, cell by cell as each loses its last load
set removed {}
while {[llength $old_nets]} {
    set net [lindex $old_nets 0]
    set old_nets [lrange $old_nets 1 end]
    if {[llength [$net getBTerms]]} continue
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            incr loads
        }
    }
    if {$loads || $driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[dict exists $registers [$inst getName]] || [[$inst getMaster] isBlock]} continue
    set other_loads 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
            incr other_loads
        }
    }
    if {$other_loads} continue
    foreach iterm [$inst getITerms] {
        set input_net [$iterm getNet]
        if {$input_net eq "NULL" || [$input_net getSigType] in {POWER GROUND}} continue
        if {![$iterm isOutputSignal]} {
            lappend old_nets $input_net
        }
    }
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

global_connect
set new_cells [lmap {name cell} $cone_cells {$cell getName}]
place_new_cells $new_cells
set touched [release_touched_nets $before $patch_dir/touched_nets.txt]

# changed cells against the start, fillers aside
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        incr added
    } elseif {[dict get $start_cells $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
set summary [open $patch_dir/patch.txt w]
puts $summary "registers_patched [llength $endpoints]"
puts $summary "cells_added $added"
puts $summary "cells_removed [llength $removed]"
puts $summary "cells_resized $resized"
puts $summary "nets_touched [llength $touched]"
foreach cell $removed {
    puts $summary "removed $cell"
}
close $summary
puts [exec cat $patch_dir/patch.txt]

write_db $patch_dir/1_patch.odb
