set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set middle [expr {$die_width / 2}]
set centre_left [expr {$west_column + $macro_width}]
set centre_right $east_column

proc ports_named {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

# clock and reset at the south centre
# the location is the pin's centre, so it stands half its length above the edge to stay inside the die
place_pin -pin_name clk -layer $pin_layer_vertical -location [list [expr {$middle - 2.4}] 0.5] -pin_size {0.26 1.0}
place_pin -pin_name rst_n -layer $pin_layer_vertical -location [list [expr {$middle + 2.4}] 0.5] -pin_size {0.26 1.0}

# vector streams on the north edge over the centre, domains 0 to 3 west of the middle
# the east half is mirrored like the east column, so domain 4 lies farthest east
set slot [expr {$centre_width / 8}]
for {set domain 0} {$domain < 8} {incr domain} {
    set position [expr {$domain < 4 ? $domain : 11 - $domain}]
    set left [expr {$centre_left + $position * $slot}]
    set low [expr {80 * $domain}]
    set names [list "vec_valid\[$domain\]" "vec_ready\[$domain\]"]
    for {set bit $low} {$bit < $low + 80} {incr bit} {
        lappend names "vec_data\[$bit\]"
    }
    set_io_pin_constraint -pin_names $names -region top:[expr {$left + 2}]-[expr {$left + $slot - 2}]
}

# edge lanes mid-east and match interface mid-west
set third [expr {$die_height / 3}]
set_io_pin_constraint -pin_names [ports_named {^edge_}] -region right:$third-[expr {2 * $third}]
set_io_pin_constraint -pin_names [ports_named {^match_}] -region left:$third-[expr {2 * $third}]

# status west and test east of the clock on the south edge
set_io_pin_constraint -pin_names [ports_named {^status_}] -region bottom:[expr {$centre_left + 2}]-[expr {$middle - 10}]
set_io_pin_constraint -pin_names [ports_named {^(tck|tms|tdi|tdo|trst_n|test_mode|scan_)}] \
    -region bottom:[expr {$middle + 10}]-[expr {$centre_right - 2}]

# a derived block keeps the pins of the layout that pins_from names, so each signal pin is
# drawn again at that layout's place, layer and size, in place of the placer's choice
if {$pins_from eq "" && $pins_order_from ne ""} {
    # a block on a new outline keeps the edge and order of each pin of the layout that
    # pins_order_from names, and spreads each group's pins evenly over its span on the new edge,
    # so that the port registers behind them fit into the strips
    set channel [open $pins_order_from]
    set text [read $channel]
    close $channel
    if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> pins_dbu] || ![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins_text]
        || ![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $text -> old_width old_height]} {
        error "pin_placement: $pins_order_from has no units, no die area or no PINS section"
    }
    set old_width [expr {double($old_width) / $pins_dbu}]
    set old_height [expr {double($old_height) / $pins_dbu}]
    set third [expr {$die_height / 3}]
    set spans [dict create match [list left $third [expr {2 * $third}]] edge [list right $third [expr {2 * $third}]] \
        status [list bottom [expr {$centre_left + 2}] [expr {$middle - 10}]] \
        test [list bottom [expr {$middle + 10}] [expr {$centre_right - 2}]]]
    for {set domain 0} {$domain < 8} {incr domain} {
        set left [expr {$centre_left + ($domain < 4 ? $domain : 11 - $domain) * $slot}]
        dict set spans vector$domain [list top [expr {$left + 2}] [expr {$left + $slot - 2}]]
    }
    set members [dict create]
    set copied 0
    foreach statement [split $pins_text ";"] {
        if {![regexp {^\s*- (\S+) } $statement -> name] || [string match "*+ SPECIAL*" $statement]} continue
        if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $statement -> layer x1 y1 x2 y2] ||
            ![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\s*$} $statement -> x y]} {
            error "pin_placement: pin $name of $pins_order_from is not one placed rectangle in orientation N"
        }
        set name [string map {\\ {}} $name]
        if {[$block findBTerm $name] eq "NULL"} {
            error "pin_placement: pin $name of $pins_order_from is no port of the block"
        }
        incr copied
        if {$name in {clk rst_n}} continue
        set x [expr {double($x) / $pins_dbu}]
        set y [expr {double($y) / $pins_dbu}]
        if {[regexp {^vec_(valid|ready)\[(\d+)\]$} $name -> kind domain]} {
            set group vector$domain
        } elseif {[regexp {^vec_data\[(\d+)\]$} $name -> bit]} {
            set group vector[expr {$bit / 80}]
        } elseif {[regexp {^(match|edge|status)_} $name -> group]} {
        } else {
            set group test
        }
        set side [lindex [dict get $spans $group] 0]
        set edge [expr {$y > $old_height - 1.0 ? "top" : $y < 1.0 ? "bottom" : $x < 1.0 ? "left" : "right"}]
        if {$edge ne $side} {
            error "pin_placement: pin $name lies on the $edge edge of $pins_order_from, and its group on the $side edge"
        }
        set size [list [expr {double($x2 - $x1) / $pins_dbu}] [expr {double($y2 - $y1) / $pins_dbu}]]
        dict lappend members $group [list $name [expr {$side in {top bottom} ? $x : $y}] $layer $size]
    }
    dict for {group pins} $members {
        lassign [dict get $spans $group] side low high
        set pins [lsort -real -index 1 $pins]
        set count [llength $pins]
        set step [expr {($high - $low) / $count}]
        set pitch [expr {$side in {top bottom} ? 0.48 : 0.42}]
        if {$step < 2 * $pitch} {
            error "pin_placement: $count pins of $group need [expr {2 * $pitch * $count}] um, and the edge gives [expr {$high - $low}] um"
        }
        set index 0
        foreach pin $pins {
            lassign $pin name position layer size
            set along [expr {round(($low + ($index + 0.5) * $step) / $pitch) * $pitch}]
            switch $side {
                top    { set location [list $along [expr {$die_height - [lindex $size 1] / 2}]] }
                bottom { set location [list $along [expr {[lindex $size 1] / 2}]] }
                left   { set location [list [expr {[lindex $size 0] / 2}] $along] }
                right  { set location [list [expr {$die_width - [lindex $size 0] / 2}] $along] }
            }
            place_pin -pin_name $name -layer $layer -location $location -pin_size $size
            incr index
        }
    }
    set signal_ports 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            incr signal_ports
        }
    }
    if {$copied != $signal_ports} {
        error "pin_placement: $pins_order_from holds $copied signal pins, the block $signal_ports"
    }
    puts [format "pin_placement: %d pins in the order of %s (%.2f x %.2f um)" $copied $pins_order_from $old_width $old_height]
} elseif {$pins_from eq ""} {
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
} else {
    set channel [open $pins_from]
    set text [read $channel]
    close $channel
    if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> pins_dbu] || ![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins_text]} {
        error "pin_placement: $pins_from has no units or no PINS section"
    }
    set copied 0
    foreach statement [split $pins_text ";"] {
        if {![regexp {^\s*- (\S+) } $statement -> name] || [string match "*+ SPECIAL*" $statement]} continue
        if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $statement -> layer x1 y1 x2 y2] ||
            ![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\s*$} $statement -> x y]} {
            error "pin_placement: pin $name of $pins_from is not one placed rectangle in orientation N"
        }
        set name [string map {\\ {}} $name]
        if {[$block findBTerm $name] eq "NULL"} {
            error "pin_placement: pin $name of $pins_from is no port of the block"
        }
        set centre [list [expr {($x + ($x1 + $x2) / 2.0) / $pins_dbu}] [expr {($y + ($y1 + $y2) / 2.0) / $pins_dbu}]]
        set size [list [expr {double($x2 - $x1) / $pins_dbu}] [expr {double($y2 - $y1) / $pins_dbu}]]
        if {$name ni {clk rst_n}} {
            place_pin -pin_name $name -layer $layer -location $centre -pin_size $size
        }
        incr copied
    }
    set signal_ports 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            incr signal_ports
        }
    }
    if {$copied != $signal_ports} {
        error "pin_placement: $pins_from holds $copied signal pins, the block $signal_ports"
    }
    puts "pin_placement: $copied pins copied from $pins_from"
}
