# the constraints are read with their messages kept, because a name that matches nothing is
# only a warning to the timer and would silently drop the constraint
# the capture runs the body in a frame of its own and swallows its errors, so the command
# goes in with its path substituted and reports its own failure; a name that cannot exist is
# asked for first, and if its warning is not seen the messages cannot be read and the proc fails
proc read_checked_sdc {sdc} {
    with_output_to_variable probe {get_ports no_such_port_for_the_message_probe}
    if {![string match "*no_such_port_for_the_message_probe*not found*" $probe]} {
        error "read_checked_sdc: the timer's messages cannot be captured here, so $sdc is not read"
    }

    set ::sdc_read_status unknown
    with_output_to_variable messages [list read_sdc_with_status $sdc]
    puts -nonewline $messages
    if {$::sdc_read_status ne "read"} {
        error "read_checked_sdc: $sdc was not read: $::sdc_read_status"
    }

    set misses [regexp -all -line -inline {^.*(?:not found|no valid objects).*$} $messages]
    if {[llength $misses]} {
        error "$sdc names objects that do not exist:\n[join $misses \n]"
    }
}

proc read_sdc_with_status {sdc} {
    if {[catch {read_sdc $sdc} failure]} {
        set ::sdc_read_status $failure
    } else {
        set ::sdc_read_status read
    }
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# clk flip-flops that have a scan twin, the tck domain left out
proc scan_candidates {} {
    global scan_twins scan_excluded
    set found {}
    foreach cell [all_registers -clock clk -edge_triggered -cells] {
        set name [get_full_name $cell]
        if {[string match $scan_excluded $name]} continue
        set inst [[ord::get_db_block] findInst $name]
        if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# functional and shift constraints in modes of their own, for the repairs after the tree
# in test mode rst_n bypasses its synchronizer and drives every clk register through the
# reset tree, so the shift mode holds that tree to its one-period bound less a margin that
# the flow keeps in hand, and its removal is repaired there too
proc read_mode_constraints {} {
    global flow_sdc shift_sdc slow_libs fast_libs reset_tree_margin
    set_mode func
    read_checked_sdc $flow_sdc
    set core_period [get_property [get_clocks clk] period]

    set_mode shift
    define_scene shift_slow -mode shift -liberty $slow_libs
    define_scene shift_fast -mode shift -liberty $fast_libs
    read_checked_sdc $shift_sdc
    set_max_delay [expr {$core_period - $reset_tree_margin}] -ignore_clock_latency -from [get_ports rst_n]
    set_mode func
}
