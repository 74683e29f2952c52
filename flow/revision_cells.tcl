# revision cells of the IDCODE version
# the unused tie cell of each revision bit has no connection, so the placer leaves it anywhere;
# it goes beside the bit's other cell at the TAP
set revision_count 0
foreach inst [$block getInsts] {
    if {![regexp {^(.*\.g_revision\\?\[\d+\\?\]\.u_revision)\.u_(high|low)$} [$inst getName] -> bit side]} continue
    set other [$block findInst $bit.u_[expr {$side eq "high" ? "low" : "high"}]]
    set_dont_touch [get_cells [$inst getName]]
    incr revision_count
    set loaded 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            set loaded 1
        }
    }
    if {$loaded} continue
    lassign [$other getLocation] other_x other_y
    $inst setLocation [expr {$other_x + [[$other getMaster] getWidth]}] $other_y
    $inst setPlacementStatus PLACED
}
if {$revision_count != 8} {
    error "revision cells: $revision_count found, 8 expected"
}
