source flow/settings.tcl
source flow/procs.tcl
source flow/eco_procs.tcl
source flow/r14_settings.tcl

read_db $r14_start_dir/7_final.odb
set block [ord::get_db_block]
set patch_dir $r14_dir/patch
file mkdir $patch_dir

# names in the edit file are plain, the database keeps the brackets of generated names escaped
proc find_object {kind name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    return NULL
}

# cells and places of the start, which a metal-only change keeps
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set before [net_pins]

# spares and pins moved as the edit file gives them
set spares_used 0
set pins_moved 0
set new_nets {}
set channel [open $patch_dir/edits.tsv]
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        spare {
            lassign $fields kind gate_name spare_name master_name
            set inst [find_object Inst $spare_name]
            if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name} {
                error "r14_patch: spare $spare_name of $master_name is not in the layout"
            }
            # a used spare is logic like any other, so it gives up the protection of the unused ones
            $inst setDoNotTouch 0
            incr spares_used
        }
        connect {
            lassign $fields kind inst_name pin_name net_kind net_name
            set inst [find_object Inst $inst_name]
            if {$inst eq "NULL"} {
                error "r14_patch: instance $inst_name is not in the layout"
            }
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL"} {
                error "r14_patch: $inst_name has no pin $pin_name"
            }
            set net [find_object Net $net_name]
            if {$net_kind eq "new"} {
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block $net_name]
                    lappend new_nets $net_name
                } elseif {$net_name ni $new_nets} {
                    error "r14_patch: new net $net_name is already in the layout"
                }
            } elseif {$net eq "NULL"} {
                error "r14_patch: net $net_name is not in the layout"
            }
            # the tie nets of the spares and revision cells are kept from the repairs, not from a fix
            foreach held [list [$iterm getNet] $net] {
                if {$held eq "NULL" || ![$held isDoNotTouch]} continue
                set tie_driven 1
                foreach held_iterm [$held getITerms] {
                    if {[$held_iterm isOutputSignal] && ![string match sg13g2_tie* [[[$held_iterm getInst] getMaster] getName]]} {
                        set tie_driven 0
                    }
                }
                if {!$tie_driven} {
                    error "r14_patch: net [$held getName] must not be touched"
                }
                $held setDoNotTouch 0
            }
            if {[$inst isDoNotTouch]} {
                if {![string match *.u_revision.u_* [$inst getName]]} {
                    error "r14_patch: $inst_name must not be touched"
                }
                $inst setDoNotTouch 0
            }
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect $net
            incr pins_moved
        }
        default {
            error "r14_patch: cannot read line: $line"
        }
    }
}
close $channel
if {!$spares_used} {
    error "r14_patch: the edit file uses no spare"
}

# touched nets lose their wires; each must have had them on the allowed layers only, or the
# held layers would change
set touched {}
set channel [open $patch_dir/touched_nets.txt w]
dict for {name entries} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $entries} continue
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shape [odb::dbShape]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            foreach layer $layers {
                if {$layer ni $r14_route_layers} {
                    error "r14_patch: net $name has wires on $layer, which the revision holds"
                }
            }
        }
        odb::dbWire_destroy $wire
    }
    lappend touched $name
    puts $channel $name
}
close $channel

# no cell added, removed or moved
if {[llength [$block getInsts]] != [dict size $start_cells]} {
    error "r14_patch: the cell count changed"
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        error "r14_patch: $name was added"
    }
    if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        error "r14_patch: $name was changed or moved"
    }
}

write_db $patch_dir/1_patch.odb
write_def $patch_dir/$design.def

set summary [open $patch_dir/patch.txt w]
puts $summary "spares_used $spares_used"
puts $summary "pins_moved $pins_moved"
puts $summary "nets_new [llength $new_nets]"
puts $summary "nets_touched [llength $touched]"
close $summary
puts [exec cat $patch_dir/patch.txt]
