# register places after global placement
set spare_dir $build_dir/place
set dbu [$block getDbUnitsPerMicron]
set registers [open $spare_dir/registers.tsv w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match *lgcp* [$master getName]]} continue
    set box [$inst getBBox]
    puts $registers [format "%s\t%.3f\t%.3f" [$inst getName] \
        [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
close $registers
puts [exec python3 scripts/spare_clusters.py --registers $spare_dir/registers.tsv --radius $spare_cover_radius \
    --out $spare_dir/spare_clusters.tsv]

# clusters
# every cluster holds the common kinds and some of the others in turn; each cell stands in a
# row of its own above or below the centre, and the legalizer moves it to the nearest free site
set channel [open $spare_dir/spare_clusters.tsv]
set clusters [split [string trim [read $channel]] \n]
close $channel
set tie_master [[ord::get_db] findMaster $spare_tie]
set spares {}
set spare_nets {}
foreach line $clusters {
    lassign [split $line \t] number x y
    scan $number %d index
    set kinds $spare_kinds
    set choices [expr {[llength $spare_extra_kinds] / 2}]
    for {set turn 0} {$turn < $spare_extras} {incr turn} {
        set extra [expr {(($index * $spare_extras + $turn) % $choices) * 2}]
        lappend kinds {*}[lrange $spare_extra_kinds $extra [expr {$extra + 1}]]
    }
    # a cluster inside a port region joins its group, or the legalizer would move it out
    set group NULL
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x * $dbu >= [$box xMin] && $x * $dbu < [$box xMax] && $y * $dbu >= [$box yMin] && $y * $dbu < [$box yMax]} {
                set group [$block findGroup [$region getName]]
            }
        }
    }
    set inputs {}
    set offset 0
    foreach {kind master_name} $kinds {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        set inst [odb::dbInst_create $block $master spare_c${number}_$kind]
        $inst setLocation [expr {round($x * $dbu) + $offset}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        set offset [expr {$offset + [$master getWidth]}]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        lappend spares $inst
    }

    # inputs tied low, no more than the fanout limit on each tie cell
    set tie_index 0
    for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
        set tie [odb::dbInst_create $block $tie_master spare_c${number}_tie$tie_index]
        $tie setLocation [expr {round($x * $dbu) + $offset}] [expr {round($y * $dbu)}]
        $tie setPlacementStatus PLACED
        set offset [expr {$offset + [$tie_master getWidth]}]
        set net [odb::dbNet_create $block spare_c${number}_tie${tie_index}_net]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        lappend spares $tie
        lappend spare_nets $net
        incr tie_index
    }
    if {$group ne "NULL"} {
        foreach inst [lsearch -all -inline -glob [lmap inst $spares {$inst getName}] spare_c${number}_*] {
            $group addInst [$block findInst $inst]
        }
    }
}
set_dont_touch [lmap inst $spares {get_cells [$inst getName]}]
set_dont_touch [lmap net $spare_nets {get_nets [$net getName]}]
puts "spares: [llength $spares] cells in [llength $clusters] clusters"
