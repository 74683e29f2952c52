# the constraints are read with their messages kept, because a name that matches nothing is
# only a warning to the timer and would silently drop the constraint
proc read_checked_sdc {sdc} {
    with_output_to_variable messages {read_sdc $sdc}
    puts -nonewline $messages
    set misses [regexp -all -line -inline {^.*(?:not found|no valid objects).*$} $messages]
    if {[llength $misses]} {
        error "$sdc names objects that do not exist:\n[join $misses \n]"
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
