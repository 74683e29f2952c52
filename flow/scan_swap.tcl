source flow/settings.tcl
source flow/procs.tcl

read_db $build_dir/floorplan/1_floorplan.odb
source flow/libraries.tcl
read_checked_sdc $flow_sdc

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "the port scan_en drives no net"
}

# swap each clk flip-flop for its scan twin, keeping name, place and connections
# the scan data input reads the flop's own output, which holds its value during shift until
# the chains are stitched after the first placement
set swapped [dict create]
foreach inst [scan_candidates] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set twin [$db findMaster [dict get $scan_twins $master]]

    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    $inst rename "$name.replaced"
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    odb::dbInst_destroy $inst

    set output [[$scan findITerm Q] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "$name.scan_hold"]
        [$scan findITerm Q] connect $output
    }
    [$scan findITerm SCD] connect $output
    [$scan findITerm SCE] connect $scan_enable
    $scan setOrient $orient
    $scan setLocation {*}$location
    if {$status ne "NONE"} {
        $scan setPlacementStatus $status
    }
    dict incr swapped [$twin getName]
}

# what stays off the chains
set plain 0
foreach inst [$block getInsts] {
    if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
        incr plain
    }
}

set report [open $build_dir/scan/scan_swap.txt w]
dict for {master count} $swapped {
    puts $report "$master $count"
}
puts $report "plain_flip_flops $plain"
close $report
puts "scan: [tcl::mathop::+ 0 {*}[dict values $swapped]] flip-flops swapped, $plain left plain"

write_db $build_dir/scan/2_scan.odb
